ECO 1: saturating error counters on the released top
====================================================

Release 1.1 changes one thing: CRC_ERRORS and FRAMING_ERRORS of each slice
stop at 0xFFFFFFFF instead of wrapping, so that a persistent fault never
reads back as a small count (Njombe-ECA interface, section Registers).
CHUNKS and CONFLICTS keep wrapping. No port, register offset, reset value or
register is added, and the slices are not touched.

Release 1.0 stays as it was built. The RTL change is ``eco/eco1/counters.patch``,
which make applies to a copy under ``build/eco1/src`` together with the
bench's patch, and the copy is synthesized as the reference for equivalence
(18,920 cells against release 1.0's 18,845). The ECO itself is the script
``eco/eco1/counters.tcl``, which starts from release 1.0's final top
database (``build/pnr/eca_top/15_final``), ends in ``13_eco`` of
``build/eco1/pnr/eca_top``, and is followed by the release flow's own fill,
final and GDS stages. The ECO'd top has its own sign-off configuration,
``signoff/eca_top_eco1.toml``, with the locked top limits, a frozen table
whose start is release 1.0's final DEF, and goals on the ECO's size and its
timing.

The new logic
-------------

Each counter flop's data input becomes sum OR saturate. The sum logic of
the released adders is kept, and the OR gate sits between it and the flop,
with the sum net keeping its other loads. The saturate signal is decoded
from the flops' own QN outputs:

* CRC_ERRORS: bits 31:4 all ones (seven OR4 gates and two more) and a carry
  out of bits 3:0 plus the failed-sector count (an OR2 and three MAJ gates,
  run on inverted bits), gated by the core reset.
* FRAMING_ERRORS: all 32 bits ones (eight OR4 gates and two more), with the
  framing flag and the core reset (one OR2).

A NOR3 gives the saturate signal of each counter, and four BUFx4 spread it
over the 32 OR2 gates. Both the flops and the gates read only nets that the
counters already had, so no register, scan connection or clock cell
changes. Per slice that is 98 cells, and one inverter of the core reset is
shared, 393 cells in all.

The reset gating was found while the script was written (review row E1-1):
without it, a count at all ones with the framing flag or a carry present
would have survived the core reset.

How we got there
----------------

The first version cut the adders' addend back instead (the failed-sector
count replaced by the distance to all ones, the framing flag dropped at all
ones), which takes only 136 cells. It put the carry decode in front of the
adder, whose ripple path already takes about 760 ps of the cycle, and run
eco1-a missed setup by 429.6 ps (with a loop through the carry chain as
well, since the move of the addend's loads also took the new carry cells).
The OR at the flop input keeps the decode off the sum path, since the
decode reads only flop outputs and settles long before the sum.

.. list-table:: Development runs (the flow's own timing, func SS)
   :header-rows: 1

   * - Run
     - Change
     - Worst setup (ps)
     - Counter bit 31, worst
   * - eco1-a
     - addend cut back in front of the adder
     - -429.6
     - crc3 bit 31
   * - eco1-b
     - OR at the flop input, RVT OR2 gates
     - -44.4
     - framing1 bit 31
   * - eco1-c
     - low-threshold OR2 gates started at their flops, reset gating
     - +4.8
     - framing2 bit 31
   * - eco1-d
     - the driver of sum bits 24 to 31 swapped to its low-threshold variant
     - +18.4 (tracker, as released)
     - above +18.4

The OR gate costs 20 to 35 ps on a sum bit. Bits 31 and 30 of the framing
counters had only 38 to 95 ps left in release 1.0 (the capturing flops sit
behind the ``done_`` clock gate, about 50 ps early), so the last step swaps
the gate that drives each of the top eight sum bits to its SLVT variant
(64 cells, same footprint and pins, nothing moved or rerouted for it).

The flow decides on its own parasitics, which read 5 to 9% more wire
capacitance than sign-off's extraction (run record "Flow extraction against
sign-off extraction"). The ECO makes no repair on them, so that only moves
the figures it prints, not what it builds.

What the script did
-------------------

From ``13_eco_changes.rpt`` of run eco1-d (commit 0587189, 8 threads):

.. code-block:: text

   cells_added 393
   cells_removed 515 (decap and filler cells)
   cells_resized 64
   cells_moved 0
   nets_rerouted 926
   router_violations 0

* Placement: every decap and filler cell is taken out, each new cell starts
  at the centre of the cells on its nets (each OR2 at its flop), and
  ``detailed_placement`` legalizes the new cells with every other cell
  locked. 74,684 decaps and fillers go back where they were, with their
  names, and 515 that the new cells cover do not (402 decaps and 113
  fillers). The fill stage then puts fillers in the gaps that are left.
* Routing: ``global_route -start_incremental`` follows the edits, the 926
  changed nets lose their wires, and ``detailed_route`` lays only those
  again, with no violation.
* The close-up below shows the added cells (magenta) in the west column,
  over the cells and M1 (``make eco1-picture``, 0 to 50 um by 125 to
  205 um).

.. image:: eca_top_eco1_added.png
   :width: 40%

Before and after
----------------

Sign-off figures of release 1.0 (release-1) against the ECO'd top's whole
sign-off run eco1-signoff-1 (0587189, the ECO of run eco1-d):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO'd top
   * - Setup, func SS (ps)
     - +30.2 (tracker in-use count)
     - +26.1 (crc3 bit 31)
   * - Hold, FF (ps)
     - +9.9
     - +9.9
   * - Flat setup and hold (ps)
     - +30.2 / +9.3
     - +26.1 / +9.3
   * - Flow's own setup and hold (ps)
     - +18.4 / +10.0
     - +18.4 / +10.0
   * - Cell area (um2)
     - 4,528.5
     - 4,565.6
   * - Wire length (um)
     - 529,685
     - 532,940
   * - Power, workload (mW)
     - 312.45
     - 312.46
   * - Clock insertion and skew at SS (ps)
     - 337 to 351, skew 13.8
     - 337.3 to 351.4, skew 14.1
   * - Sign-off's nets rerouted
     -
     - 1,038

Run release-1.1, on a clean clone of d614aee, gave the same figures to the
last digit and passed with the release bars (record "Release run of 1.1").

The goals of the ECO are 400 cells added and 1,100 nets rerouted at most,
and setup and hold no more than 5 ps below release 1.0's (0.5% of the
period). The ECO uses 4.1 ps of that margin in setup and none in hold. The
sign-off command counts 1,038 rerouted nets where the script changed 926.
We did not trace the difference. The clock tree's cells and places are
unchanged (frozen ``clock_tree`` passed), and we did not trace the 0.3 ps
of skew either.

Equivalence and the frozen table
--------------------------------

In eco1-signoff-1, which ran before the bench's patch and so with the
main bench alone, every check but two passed: ``frozen`` (ports, pins,
pin order, outline, clock tree, placement: 6 of 6), ``equiv`` against the
patched synthesis (6 of 6, compared with ``scan_en`` at 0, 114 scan outputs
not compared), ``rtl`` against the patched RTL (7 of 7, 5 of 23,224 compare
points, the tracker's in-use count, on random cycles), gatesim, coverage,
mutants, crossings, slack, routing, IR, DRC and LVS. It failed ``goals``
with the first goals (150 cells, 450 nets), which were set before the OR at
the flop inputs, and ``record``, which has no row for the new configuration
until a run with ``--record``. The project's checks on the ECO'd top all
passed: flat timing, clock tree, NoC tracks (1,733 reserved, 0 violations),
scan shift (114 chains through the ECO'd final netlist, all match) and the
four-state reset check on the patched RTL (4 of 4 runs).

The saturation test
-------------------

The patched bench has a test ``saturation`` (``eco/eco1/bench.patch``). It
asks for counter start values near 0xFFFFFFFF, reads them back over AHB,
then drives DONEs with 0 to 8 failed sectors, framing errors and conflicts
on every slice, and checks after each step that CRC_ERRORS and
FRAMING_ERRORS read min(start + events, 0xFFFFFFFF) while CHUNKS and
CONFLICTS read (start + events) modulo 2^32. Four preset phases cover
counts below the top, landing on it, passing it with 1, 5 and 8 sectors in
one DONE, single sectors onto and past it, eight sectors from a different
start on each slice, and a crossing of bit 31 where nothing may stop.

No traffic reaches the top of a 32-bit count, and the main bench never
reaches inside the design. The start values are written by a small module
(``eco/eco1/eca_counter_preset.sv``) that is bound into the bench and
assigns the core's counter registers by name while the core is idle. That
works on the RTL only. The sign-off command's mutant runs simulate a
flattened netlist without those names, so as an extra bench the test made
the mutants check fail to build (probe run tb-eco1-probe, ``signoff run
--only coverage,mutants`` on a scratch copy of the configuration with the
test as an extra bench, bench of 5fced41). It is therefore
a project check instead:

.. code-block:: text

   $ make saturation-eco1 saturation-eco1-refuses
   saturation +seed=1: BENCH PASS
   saturation +seed=7: BENCH PASS
   ERROR 7604323 ns core cycle 7604: saturation step past: CRC_ERRORS of slice 0 reads 0000000f, expected ffffffff
   BENCH FAIL

The refusal builds the same bench on release 1.0's wrapping RTL and must
fail. Without the preset module the test fails as well, with a message that
it needs the preset. With the test as an extra bench, the coverage check
reached 100% of lines (935) and branches (386); the main bench alone reaches
99.5% of branches, and the two arms it misses are the saturating ones. No
mutant of the saturating lines was drawn in eco1-signoff-1 (the two drawn in
``eca_core_regs`` were caught), and because the mutant runs cannot use the
preset, such a mutant would survive: a stuck carry of the saturation shows
only past 2^32 counts, which no run reaches through the ports.

Not run
-------

* The saturation test runs on the RTL only: the counter preset writes the
  RTL's registers by name, and the netlists have no such names. The ECO'd
  layout is held to that RTL by equivalence with the patched synthesis and
  by the ``rtl`` check.
* The swap of 64 drivers to SLVT and the OR gates raise the top's SLVT
  cells by 320. The share was not measured again.
* The line-137 aligner mutant: the plan names the turnaround between
  packets but gives no length, so no figure derived from the plan fails the
  mutant. Deriving one now would change the slice's bench and with it
  release 1.0's slice rows, which this release keeps. The written argument
  in the run table stands.
