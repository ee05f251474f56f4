Release 1.3: register change in metal on release 1.2's top
==========================================================

Release 1.3 makes a write to a read-only register answer ERROR and makes ID
read 0x45434132 (Njombe-ECA interface, section Registers). The change is made
on release 1.2's final top with spares of cluster ``spare_c12``, in the metal
and via layers alone. The plan (Njombe-ECA design plan, section Release 1.3
register change) was written from the netlist before the stage. The stage is
``eco/eco2/`` (rewiring, routing, splice and check), run as ``13_rewire`` to
``14_fill`` in ``build/eco2/pnr/eca_top/``, followed by the release flow's
final stage and GDS. The slice is release 1.2's.

.. image:: eca_top_eco2_changes.png
   :width: 480
   :alt: M2 and M3 around cluster spare_c12 with the changed nets highlighted and the used spares marked

Plan against result
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Result
   * - Spares
     - 9 of ``spare_c12``
     - 9, marked used in the inventory (``state``, ``use``)
   * - Tie vias removed
     - 19
     - 19, six tie wires cut back on M2
   * - Nets changed
     - 26
     - 26 (sign-off's ``nets_rerouted``, ``make eco2-report``)
   * - Masks
     - V1, M2, V2, M3
     - V1, M2, V2, M3 (``make eco2-masks``)
   * - Cells added, removed, resized, moved
     - 0
     - 0 (sign-off goals, ``[frozen]`` base_layers)
   * - Error path at SS
     - 140 to 180 ps more
     - ``error_q`` D: 2,262.5 to 2,162.0 ps of setup slack
   * - Read bits at SS
     - 35 to 45 ps more
     - ``ahb_hrdata[0]`` D 1,918.6 to 1,841.5 ps, ``[1]`` 1,833.6 to 1,775.2 ps
   * - Core clock
     - unchanged
     - unchanged (setup +26.1 ps, hold +9.9 ps)

The error path lost 100 ps rather than the 140 to 180 of the plan, because
its worst path runs through the old term and two new stages, not through the
four of the new term. The read bits lost 58 and 77 ps, more than the plan's
one stage, because their wires from the multiplexer to ``spare_c12`` and
back are 8 to 10 um each way.

Cause and fix
-------------

Routing. The first routes (eco2-a, eco2-b) drew every touched net again,
with every other wire held as fixed shapes in a scratch session. All 26
nets routed without a violation, on M2 to M4 and then on M2 and M3 alone.
The router always draws a net whole, though, and two of the nets that only
gain a spare input (``_14811_``, the inverted address phase, and
``_19185_``, D of ``write_q``) have M4 wires in release 1.2. Redrawn on M2
and M3, their M4 wires and V3 vias disappeared, so V3 and M4 changed too.
The stage now keeps the wires of every net that only gains pins and routes
a branch net from the new pin to a pin drawn on the nearest point of the
old wire. The branches then run on M2 and M3 only.

* eco2-c: one anchor fell on the old wire's own via, and the branch's via
  landed on it (a cut short on V2). Anchors now keep two pitches from the
  old wire's vias.
* eco2-d: with the old wires left out of the scratch session, the branch of
  ``_11516_`` crossed the old wire of ``_14811_`` (a short on M3). Each old
  wire is now held as fixed shapes of its own branch, so no other branch
  crosses it. The router's check of the spliced database found 0
  violations (eco2-e).

Equivalence. The first sign-off of equivalence left 4 of 6,308 registers
undecided, ``u_tracker.entries_in_use[4:1]``. Synthesis of the patched RTL
had built the tracker's 32-input population count as an adder tree in
another order than release 1.0's synthesis, from which the released top's
logic comes, and the checker's SAT search ran out. Synthesis now writes its
operator choices, and the patched RTL is built like release 1.0's top: 46 of
54 operators are built as before, and equivalence proved every register in
20 s. Release 1.0's synthesis came out byte-identical with the report added.

Gate simulation from a random start. The first whole sign-off of the
release 1.3 top (eco2-signoff-1) failed gatesim on the synthesized netlist
with seed 3 in every run::

    ERROR 6323 ns core cycle 6: AHB reset: hreadyout 0 hresp 0, expected 1 and 0

The bench expected ``ahb_hreadyout`` high from the second ``hclk`` edge of
an AHB reset. The slave drops a transfer in progress, or one that power-up
leaves in its registers, only after three cycles of reset, so from that
random start ``ahb_hreadyout`` was low for two more edges. The bench was
stricter than the design has ever been, and the earlier releases' random
starts did not happen to hit it. The specification now gives the bound
(interface, section Resets), and the release 1.3 bench holds the slave to
it. The benches of releases 1.0 to 1.2 stay as they were released.

Two other items of that run were set-up faults, not design faults. The
bench copy was rebuilt by another run while sign-off read it (design), and
the slice GDS had been written again since its own sign-off run, which the
levels check compares by checksum (levels, and with it the slices' power,
which the top's power figure leaves out without a matching slice run). GDS
files carry a write time, so a rebuilt GDS needs its level's run again even
where the DEF is byte-identical.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 top
     - Release 1.3 top
     - Source
   * - Setup at SS (func), OpenRCX
     - +25.6 ps
     - +25.6 ps
     - stage report
   * - Hold at FF (func), OpenRCX
     - +10.0 ps
     - +10.0 ps
     - stage report
   * - Nets changed
     -
     - 26: 9 new, 3 drawn again, 8 branches, 6 tie nets
     - ``13_eco_rerouted.rpt``
   * - Wire added
     -
     - 136 um (M2 76 um, M3 59 um)
     - routing log
   * - Changed shapes
     -
     - M2 31 removed, 214 added; V1 17, 26; V2 6, 110; M3 10, 170
     - ``masks.rpt``
   * - Router violations
     - 0
     - 0
     - ``15_final.log``
   * - Sign-off setup (SS) and hold (FF)
     - +26.105 / +9.946 ps
     - +26.105 / +9.946 ps
     - release-1.2, release-1.3
   * - Power (workload, TT), leakage
     - 312.458 mW, 0.28935 mW
     - 312.458 mW, 0.28935 mW
     - release-1.2, release-1.3
   * - Placed cells, SLVT share
     - 29,739, 4.7%
     - 29,739, 4.7%
     - ``make cell-counts`` on the release-1.3 clone

Not run
-------

* The change was not simulated at gate level before sign-off beyond sign-off's
  own gatesim; the scan-shift and four-state checks ran as for release 1.2.
* Crosstalk of the new M2 and M3 wires is not analysed (no noise check).
* M1: the V1 vias land inside the cells' M1 pins, and the changed-mask report
  finds no change of the merged M1 geometry. Sign-off's ``[frozen]`` counts
  each such via as an M1 change, so M1 is left off its list of held layers.
