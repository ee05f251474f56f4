First whole sign-off of the slice
=================================

The slice was routed by ``make route-slice gds-slice views-slice`` and run
through ``signoff run signoff/eca_slice.toml`` twice.

First run (RTL of 4fa9838)
--------------------------

25 checks passed. Two failed and the bench stayed open::

    ERROR coverage     1 of 2 items passed
        error run: run test=start,seed=3,... of eca_tb does not pass:
        %Error: eca_old_intake.sv:96: Assertion failed ... old intake: beat
        for a slot that cannot take it
    OPEN  bench        14 of 15 items passed
    ERROR record       runs/signoff.csv has no row for eca_slice

The random-start run starts every flop at a random value. The slice's
internal assertions were enabled by the synchronized reset, which is itself
random for the two cycles before the pin's reset reaches it, so they judged
state that reset had not yet touched. The assertions now also wait for the
reset pin, which the bench holds low from the start (7c307ef). No logic was
added, since the pin is read only by the checks.

Second run (7c307ef)
--------------------

``signoff run signoff/eca_slice.toml --record`` gave SIGNOFF PASS on all 27
checks that apply.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Limit
   * - Setup slack, all modes and corners
     - +90.7 ps
     - +90.7 ps
     - 0
   * - Hold slack, all modes and corners
     - +9.3 ps
     - +9.3 ps
     - 0
   * - Lines and branches covered
     - not measured (run failed)
     - 100% and 100%
     - 90%
   * - IR drop VDD and VSS
     - 0.67% and 0.69%
     - 0.67% and 0.69%
     - 1.0%
   * - Router violations
     - 0
     - 0
     - 0

Not judged or only partly judged: the DRC deck ran on 36 of the die's 154
windows, its 14,781 markers lie in rules that stock blocks break too, and
the SRAM is a black box without layout. LVS traced metal and vias to the
cells' pins, since ASAP7 has no LVS deck. Paths through the SRAM rest on its
typical-only view with a 10% derate, so their slack is an estimate. Two
mutants of the slice's own draw survived (``eca_sector_aligner.sv`` lines 136
and 218); the draw still passed its bars.
