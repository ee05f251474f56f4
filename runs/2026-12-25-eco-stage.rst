ECO stage on the routed database
================================

The flow now has a stage ``13_eco`` between detailed routing and fill, at
both levels (``flow/eco.tcl``). It reads ``12_detail_route`` with its
extracted parasitics, times both modes at SS and FF, and repairs only when
something misses: setup or hold below the margin, or any slew, capacitance
or fanout violation. Then new and resized cells are legalized with every
other cell locked, the nets on changed cells and the nets whose wires the
repairs took off are rerouted, and the stage extracts and reports timing at
SS and FF in both modes. ``13_eco_changes.rpt`` lists every added, resized and
moved cell and every rerouted net. Fill (``14_fill``) and the final stage
(``15_final``) read its database, so ``make signoff`` passes every layout
through it.

On a clean database the repairs are not run at all, because the layout
tool's hold repair pads endpoints that already meet and takes the wires off
nets it then leaves unchanged. We saw that on the slice with a zero margin:
no cell changed, but one net lost its routing.

Clean layouts
-------------

Run eco-1 rebuilt both levels from ``12_detail_route`` with the stage in
place (``make route-slice gds-slice views-slice route-top gds-top``, 8
threads, on 509ac02). Neither level needed a repair, and each final DEF is
byte for byte the one of the run before the stage (signoff-slice-1 and
signoff-top-2 layouts).

.. code-block:: text

   eca_slice  ECO before: func_slow.setup 88.0 shift_slow.setup 8511.1 func_fast.hold 10.2 shift_fast.hold 10.2 slew 0 capacitance 0 fanout 0
              ECO: no miss at SS or FF in either mode, database unchanged
   eca_top    ECO before: func_slow.setup 18.4 shift_slow.setup 8453.5 func_fast.hold 10.0 shift_fast.hold 10.0 slew 0 capacitance 0 fanout 0
              ECO: no miss at SS or FF in either mode, database unchanged

The slacks are the layout tool's own figures with the flow's parasitics.
Sign-off's figures for the same layouts are +90.7 / +9.3 ps (slice) and
+30.2 / +9.9 ps (top).

Repair path
-----------

To see the repair path work, run eco-2 ran the stage on a scratch copy of
the slice's ``12_detail_route`` with a hold margin of 15 ps
(``ECO_HOLD_MARGIN=15``), which the clean slice misses by 4.8 ps. The stage
took 12 s on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold, func and shift at FF
     - +10.2 ps
     - +14.0 ps
   * - Setup, func at SS
     - +88.0 ps
     - +88.0 ps
   * - Cells added / resized / moved
     -
     - 199 / 27 / 0
   * - Nets rerouted
     -
     - 2,307
   * - Router and antenna violations
     - 0 / 0
     - 0 / 0

The hold repair took the wires off 2,058 nets that it tried, so far more
nets were rerouted than the new cells touch. Legalization moved no cell,
since the repair had placed every new buffer on a free site. The margin of
15 ps was not fully reached, which matters only for this trial. The scratch
database was not taken further to fill, GDS or sign-off.

Not done
--------

- The functional ECO machinery (a patch in ``eco/`` applied to a copy of the
  RTL, with its own sign-off configuration) waits for the first change asked
  for as an ECO.
- The repair path has run once, on the trial above, and not on a layout that
  then went through sign-off.
