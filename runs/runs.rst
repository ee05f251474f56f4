Runs
====

One row per run that decided something. Timing is at SS, 0.63 V, 100 C in
the functional mode with 5% derates and 30 ps of setup uncertainty. Hold of
a placed run is at the slow corner before the clock tree, so it says little
until the tree is built, and placement figures use placement parasitics.
Hold of a routed run is the worst over both modes at FF, with sign-off's
extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - place-1
     - dc573c3
     - ``eca_slice``
     - placed and checked
     - +64.3
     - 0
     - -9.4
     - 0.099 (placement)
     - not routed
     - 21,013
     - 61.1% placed, 52.7% at the floorplan
   * - place-1
     - dc573c3
     - ``eca_top``
     - placed and checked
     - +43.9
     - 0
     - -6.6
     - 0.099 (placement), none at global route
     - not routed
     - 18,878 and 4 slices
     - 19.7% of the top's own rows
   * - signoff-slice-1
     - 7c307ef
     - ``eca_slice``
     - routed, whole sign-off: SIGNOFF PASS
     - +90.7
     - 0
     - +9.3 (FF)
     - none at global route
     - 0 router violations
     - 21,013 synthesized, 25,809 placed
     - 71.7% of the core, macros included

   * - signoff-top-1
     - 14af13e
     - ``eca_top``
     - routed, whole sign-off: SIGNOFF FAIL (crossings, IR drop)
     - +35.0
     - 0
     - +10.4
     - none at global route
     - 0 router violations
     - 18,900 synthesized, 29,384 placed
     - 75.8% of the core, slices included
   * - signoff-top-2
     - d456ace
     - ``eca_top``
     - routed, whole sign-off: SIGNOFF PASS
     - +30.2
     - 0
     - +9.9
     - none at global route
     - 0 router violations
     - 18,845 synthesized, 28,774 placed
     - 75.8% of the core, slices included
   * - eco-1
     - 509ac02
     - both
     - ECO stage on the routed databases: nothing to repair, unchanged
     - +88.0 / +18.4 (flow's own)
     - 0
     - +10.2 / +10.0 (flow's own)
     - none at global route
     - 0 router violations
     - unchanged
     - unchanged
   * - eco-2
     - 509ac02
     - ``eca_slice``
     - ECO stage trial with a 15 ps hold margin, scratch copy
     - +88.0 (flow's own)
     - 0
     - +14.0 (flow's own)
     - none
     - 0 router violations
     - 199 cells added, 27 resized
     - not measured
   * - release-1
     - f82dc81
     - ``eca_slice``
     - clean clone, routed, ``make signoff`` with record and release runs: SIGNOFF PASS
     - +90.7
     - 0
     - +9.3 (FF)
     - none at global route
     - 0 router violations
     - 21,013 synthesized, 25,809 placed
     - 71.7% of the core, macros included
   * - release-1
     - f82dc81
     - ``eca_top``
     - clean clone, routed, ``make signoff`` with record and release runs: SIGNOFF PASS
     - +30.2
     - 0
     - +9.9
     - none at global route
     - 0 router violations
     - 18,845 synthesized, 28,774 placed
     - 75.8% of the core, slices included
   * - eco1-a
     - before 0587189
     - ``eca_top``
     - ECO 1 trial: addend cut back in front of the adders
     - -429.6 (flow's own)
     - not read
     - +10.0 (flow's own)
     - none
     - 0 router violations
     - 136 cells added
     - not measured
   * - eco1-b
     - before 0587189
     - ``eca_top``
     - ECO 1 trial: OR at the counter flop inputs, RVT gates
     - -44.4 (flow's own)
     - not read
     - +10.0 (flow's own)
     - none
     - 0 router violations
     - 388 cells added
     - not measured
   * - eco1-c
     - before 0587189
     - ``eca_top``
     - ECO 1 trial: SLVT OR gates at their flops, reset gating
     - +4.8 (flow's own)
     - 0
     - +10.0 (flow's own)
     - none
     - 0 router violations
     - 393 cells added
     - not measured
   * - eco1-d
     - 0587189
     - ``eca_top``
     - ECO 1 on release 1.0's final top: top sum drivers to SLVT
     - +18.4 (flow's own)
     - 0
     - +10.0 (flow's own)
     - none
     - 0 router violations
     - 393 added, 64 resized, 515 decaps and fillers removed
     - not measured
   * - eco1-signoff-1
     - 0587189
     - ``eca_top``
     - ECO'd top, whole sign-off: SIGNOFF FAIL (goals set too low, no record row yet)
     - +26.1
     - 0
     - +9.9
     - none at global route
     - 0 router violations
     - 18,920 synthesized, 393 cells added
     - 75.8% of the core, slices included
   * - release-1.1
     - d614aee
     - ``eca_slice``
     - clean clone, ``make signoff`` with record and release runs: SIGNOFF PASS, layout as release-1
     - +90.7
     - 0
     - +9.3 (FF)
     - none at global route
     - 0 router violations
     - 21,013 synthesized, 25,809 placed
     - 71.7% of the core, macros included
   * - release-1.1
     - d614aee
     - ``eca_top``
     - clean clone, released top rebuilt: SIGNOFF PASS, layout as release-1
     - +30.2
     - 0
     - +9.9
     - none at global route
     - 0 router violations
     - 18,845 synthesized, 28,774 placed
     - 75.8% of the core, slices included
   * - release-1.1
     - d614aee
     - ``eca_top_eco1``
     - clean clone, ECO 1 on the released top: SIGNOFF PASS with the frozen table, release run PASS
     - +26.1
     - 0
     - +9.9
     - none
     - 0 router violations
     - 18,920 synthesized, 393 cells added
     - 75.8% of the core, slices included

   * - spares-a
     - before cf3ddbe
     - ``eca_slice``
     - spare trial: placer and router, one tie net a cluster
     - +91.6 (OpenRCX)
     - 0
     - +9.3 (OpenRCX)
     - none
     - 0 router violations, 76 other nets moved
     - 480 spares in 24 clusters
     - not measured
   * - spares-b
     - before cf3ddbe
     - ``eca_slice``
     - spare trial: as spares-a, tie nets held to M2
     - not read
     - not read
     - not read
     - none
     - 0 router violations, 94 other nets moved
     - 460 spares in 23 clusters
     - not measured
   * - spares-c
     - before cf3ddbe
     - ``eca_slice``
     - spare trial: four groups a cluster on free M2 tracks, router
     - not read
     - not read
     - not read
     - none
     - 0 router violations, 61 other nets moved
     - 460 spares in 23 clusters
     - not measured
   * - spares-d
     - before cf3ddbe
     - ``eca_slice``
     - spare trial: tie wires drawn, scan flop and x1 XOR in the mix
     - not read
     - not read
     - not read
     - none
     - 70 violations (shorts at M2 pins, end-of-line)
     - 440 spares in 22 clusters
     - not measured
   * - spares-e
     - before cf3ddbe
     - ``eca_slice``
     - spare trial: final cells, four groups: reach FAIL (39 registers up to 33.5 um)
     - not read
     - not read
     - not read
     - none
     - 0 violations, 0 other nets moved
     - 400 spares in 20 clusters
     - not measured
   * - spares-f
     - cf3ddbe
     - ``eca_slice``
     - spare stage: six groups a cluster, tie wires drawn
     - +91.6 (OpenRCX)
     - 0
     - +9.3 (OpenRCX)
     - none
     - 0 violations, 0 other nets moved
     - 506 spares in 23 clusters
     - not measured
   * - spares-f
     - cf3ddbe
     - ``eca_top``
     - spare stage on release 1.1, release 1.2 slice views
     - +25.6 (OpenRCX)
     - 0
     - +10.0 (OpenRCX)
     - none
     - 0 violations, 0 other nets moved
     - 572 spares in 26 clusters
     - not measured
   * - spares-signoff-1
     - a4c0b40
     - ``eca_slice_spares``
     - release 1.2 slice, whole sign-off with record: SIGNOFF PASS (an earlier run on the draft configuration failed structure, frozen and goals)
     - +90.6
     - 0
     - +9.3
     - none
     - 0 router violations
     - 21,013 synthesized, 26,315 placed
     - 71.7% of the core, macros included
   * - spares-signoff-1
     - a4c0b40
     - ``eca_top_spares``
     - release 1.2 top on the release 1.2 slice, whole sign-off with record: SIGNOFF PASS
     - +26.1
     - 0
     - +9.9
     - none
     - 0 router violations
     - 18,920 synthesized, 29,739 placed, 572 spares
     - 75.8% of the core, slices included
   * - release-1.2
     - 03e80c4
     - ``eca_slice_spares``
     - clean clone, ``make signoff`` over releases 1.0 to 1.2 with record, release run: SIGNOFF PASS, layout as spares-f
     - +90.6
     - 0
     - +9.3
     - none
     - 0 router violations
     - 21,013 synthesized, 26,315 placed, 506 spares
     - 71.7% of the core, macros included
   * - release-1.2
     - 03e80c4
     - ``eca_top_spares``
     - clean clone, release 1.2 top: SIGNOFF PASS, release run PASS, layout as spares-f
     - +26.1
     - 0
     - +9.9
     - none
     - 0 router violations
     - 18,920 synthesized, 29,739 placed, 572 spares
     - 75.8% of the core, slices included
   * - eco2-equiv-1
     - a5bf2e0 (working tree)
     - ``eca_top_eco2``
     - first metal-only routes, ``--only frozen,equiv``: equiv ERROR, 4 of 6,308 registers undecided (``u_tracker.entries_in_use``) against the patched RTL's plain synthesis; frozen failed M1 on the V1 vias
     - +25.6 (OpenRCX)
     - 0
     - +10.0 (OpenRCX)
     - none
     - 0 router violations
     - 29,739 placed, 0 added
     - 75.8% of the core, slices included
   * - eco2-a
     - a5bf2e0 (working tree)
     - ``eca_top_eco2``
     - every touched net drawn again on M2 to M4 with all other wires held: 26 nets, new wire on M4 (79 um)
     - +25.6 (OpenRCX)
     - 0
     - +10.0 (OpenRCX)
     - none
     - 0 router violations
     - 29,739 placed, 0 added
     - 75.8% of the core, slices included
   * - eco2-b
     - a5bf2e0 (working tree)
     - ``eca_top_eco2``
     - as eco2-a on M2 and M3 only: the M4 wires of two redrawn nets disappear, so V3 and M4 still change
     - +25.6 (OpenRCX)
     - 0
     - +10.0 (OpenRCX)
     - none
     - 0 router violations
     - 29,739 placed, 0 added
     - 75.8% of the core, slices included
   * - eco2-c
     - a5bf2e0 (working tree)
     - ``eca_top_eco2``
     - branches to kept wires: an anchor on the old wire's via
     - 
     - 
     - 
     - none
     - 1 (cut short on V2)
     - 29,739 placed, 0 added
     - 75.8% of the core, slices included
   * - eco2-d
     - a5bf2e0 (working tree)
     - ``eca_top_eco2``
     - branches with anchors clear of vias, old wires left out of the scratch session
     - 
     - 
     - 
     - none
     - 1 (short on M3 between two branched nets)
     - 29,739 placed, 0 added
     - 75.8% of the core, slices included
   * - eco2-e
     - 7b8faf9
     - ``eca_top_eco2``
     - branches with each old wire held as fixed shapes of its branch: masks V1, M2, V2, M3 only
     - +25.6 (OpenRCX)
     - 0
     - +10.0 (OpenRCX)
     - none
     - 0 router violations
     - 29,739 placed, 0 added
     - 75.8% of the core, slices included
   * - eco2-signoff-1
     - 7b8faf9 (working tree)
     - ``eca_top_eco2``
     - whole sign-off: 27 passed; gatesim failed (bench's AHB reset bound, synthesized netlist from seed 3), design (bench copy rebuilt during the run), levels (slice GDS rewritten since its run), record (no row yet)
     - +26.1
     - 0
     - +9.9
     - none
     - 0 router violations
     - 19,222 synthesized, 29,739 placed, 0 added
     - 75.8% of the core, slices included
   * - release-1.3
     - 0ed7ed2
     - ``eca_slice_spares``
     - clean clone, ``make signoff-1.3`` with record: the release 1.2 slice again, SIGNOFF PASS, record unchanged
     - +90.6
     - 0
     - +9.3
     - none
     - 0 router violations
     - 21,013 synthesized, 26,315 placed, 506 spares
     - 71.7% of the core, macros included
   * - release-1.3
     - 0ed7ed2
     - ``eca_top_eco2``
     - clean clone, release 1.3 top: SIGNOFF PASS (30 checks), record added, release run PASS (31 checks), layout as eco2-e
     - +26.1
     - 0
     - +9.9
     - none
     - 0 router violations
     - 19,222 synthesized, 29,739 placed, 0 added, 9 spares used
     - 75.8% of the core, slices included

   * - grade-baseline
     - f2f145c
     - both
     - release 1.3's layouts (release 1.2 slice, release 1.3 top) timed at 909 ps on their sign-off parasitics, ``make grade-baseline``
     - slice -0.4, top -64.9
     - 
     - +9.3, +9.9
     - 
     - 
     - slice 1 and top 135 failing endpoints
     - 
   * - grade-a
     - 060eab6 (working tree)
     - both
     - grade layouts, slice whole sign-off (all passed but record), top ``--only slack``; top synthesized against release 1.0's slice view by mistake
     - slice +34.8, top +18.4
     - 0
     - slice +2.7
     - none
     - 0 router violations
     - slice 26,756 placed
     - slice 53.0% at the floorplan
   * - grade-b
     - 7ce559f without the ECO step (working tree)
     - ``eca_top_1100``
     - top synthesized against the grade slice's view, ``--only slack``: two ready crossings short
     - -7.0
     - -0.010
     - +9.8
     - none
     - 0 router violations
     - 
     - 
   * - grade-c
     - 7ce559f
     - ``eca_top_1100``
     - routed ECO stage takes one of two delay cells out of the register tree's front, ``--only slack``
     - +14.5
     - 0
     - +9.8
     - none
     - 0 router violations
     - 31,690 placed
     - 
   * - release-1.4
     - feb05ce
     - ``eca_slice_1100``
     - clean clone, ``make signoff-1.4`` with record: SIGNOFF PASS (29 checks), record added, release run PASS (30 checks)
     - +34.8
     - 0
     - +2.7
     - none
     - 0 router violations
     - 21,206 synthesized, 26,756 placed, 506 spares
     - 53.0% at the floorplan
   * - release-1.4
     - feb05ce
     - ``eca_top_1100``
     - clean clone, grade top: SIGNOFF PASS (30 checks), record added, release run PASS (31 checks); flat timing +15.1 / +9.4 ps; then ``make signoff-1.2`` on the same clone: both release 1.2 levels PASS, records unchanged, spare-margin PASS
     - +14.5
     - 0
     - +9.8
     - none
     - 0 router violations
     - 19,142 synthesized, 31,690 placed
     - 
   * - lp-base-slice, lp-base-top
     - 77ae645 (release 1.4's build)
     - both
     - sign-off power of release 1.4's grade, ``signoff run --only power``, broken down by class: slice 78.58 mW (SRAM clock pins 23.65), top's own 28.84 mW (deferred queue SRAM clocks 5.91)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lp-a
     - 47c774d (working tree)
     - ``eca_slice_1100lp``
     - gated SRAM clocks with the RTL's ICGx2 in place of each SRAM's buffer, ``--only power``: 75.23 mW, SRAMs clocked 55 ps late, +650 hold buffers
     - +21.0 (flow)
     - 
     - +9.5 (flow)
     - 
     - 
     - 
     - 
   * - lp-b
     - 542ca10
     - both
     - gates sized to ICGx5 and fed a tree level higher, ECO hold margin 10 ps, ``--only power``: slice 74.69 mW, top's own 22.26 mW
     - slice +34.0 (flow), top +13.1 (flow)
     - 
     - slice +10.3, top +10.8 (flow)
     - 
     - 
     - 
     - 53.0% at the floorplan
   * - lp-c
     - 1583148
     - ``eca_top_1100lp``
     - west-column spare rows at 20 um: 30 clusters, worst register 28.5 um from a whole cluster (30.5 um before)
     - +13.1 (flow)
     - 
     - +10.8 (flow)
     - 
     - 
     - 660 spares
     - 
   * - lp-signoff-1
     - ebd939d (working tree, record)
     - ``eca_slice_1100lp``
     - SIGNOFF PASS (29 checks), 74.69 mW of 75.0, IR 0.548% / 0.498%
     - +34.0
     - 0
     - +10.3
     - none
     - 0 router violations
     - 21,207 synthesized, 26,770 placed, 528 spares
     - 53.0% at the floorplan
   * - lp-signoff-1
     - ebd939d (working tree, record)
     - ``eca_top_1100lp``
     - SIGNOFF PASS (30 checks), 321.01 mW of 326.0, IR 1.965% / 1.945%; flat timing +12.4 / +10.3 ps (top on the flow's extraction)
     - +34.4
     - 0
     - +10.4
     - none
     - 0 router violations
     - 19,091 synthesized, 29,984 placed, 660 spares
     - 
   * - lp-d
     - ed50e62
     - ``eca_slice_1100lp``
     - synthesis trials on the start utilization, then the sector CRC's half beats through the full-beat matrix: 3,162.9 um2 of cells (seeds 1 to 5: up to 3,165.3), was 3,242.5; ``make crc-half-beats`` 4,000 compares, 0 errors
     - 
     - 
     - 
     - 
     - 
     - 20,810 synthesized
     - 51.7% at the floorplan
   * - lp-signoff-2
     - 88f252d (record rows of the working tree)
     - ``eca_slice_1100lp``
     - SIGNOFF PASS (29 checks), 74.38 mW of 75.0, IR 0.744% / 0.667%
     - +35.9
     - 0
     - +10.4
     - none
     - 0 router violations
     - 20,810 synthesized, 26,285 placed, 528 spares
     - 51.7% at the floorplan
   * - lp-signoff-2
     - 88f252d (record rows of the working tree)
     - ``eca_top_1100lp``
     - SIGNOFF PASS (30 checks), 319.90 mW of 326.0, IR 1.957% / 1.937%
     - +28.9
     - 0
     - +7.6
     - none
     - 0 router violations
     - 19,007 synthesized, 29,913 placed, 660 spares
     - 
   * - release-1.5
     - ebd939d
     - ``eca_slice_1100lp``
     - clean clone, ``make signoff-1.5`` with the release bars: SIGNOFF PASS (30 checks, record equal to lp-signoff-1's); releases 1.0 to 1.4 rebuilt byte for byte
     - +34.0
     - 0
     - +10.3
     - none
     - 0 router violations
     - 21,207 synthesized, 26,770 placed, 528 spares
     - 53.0% at the floorplan
   * - release-1.5
     - ebd939d
     - ``eca_top_1100lp``
     - clean clone, release bars: SIGNOFF PASS (31 checks), 321.01 mW; flat timing +13.3 / +10.3 ps; ``make lp-handoff``: 68 views a level, manifests naming ebd939d, read-back equal to sign-off
     - +34.4
     - 0
     - +10.4
     - none
     - 0 router violations
     - 19,091 synthesized, 29,984 placed, 660 spares
     - 
   * - release-1.5b
     - 88f252d
     - ``eca_slice_1100lp``
     - clean clone, ``make signoff-1.5`` with the release bars: SIGNOFF PASS (30 checks, record equal to lp-signoff-2's); releases 1.0 to 1.4 rebuilt byte for byte; 19 of 19 project checks PASS
     - +35.9
     - 0
     - +10.4
     - none
     - 0 router violations
     - 20,810 synthesized, 26,285 placed, 528 spares
     - 51.7% at the floorplan
   * - release-1.5b
     - 88f252d
     - ``eca_top_1100lp``
     - clean clone, release bars: SIGNOFF PASS (31 checks), 319.90 mW; flat timing +13.3 / +10.0 ps; ``make lp-handoff``: 68 views a level, manifests naming 88f252d, read-back equal to sign-off
     - +28.9
     - 0
     - +7.6
     - none
     - 0 router violations
     - 19,007 synthesized, 29,913 placed, 660 spares
     - 
   * - eco3-equiv-1
     - cd962b4's files before commit
     - ``eca_top_1100lp_eco3``
     - ECO 3 on release 1.5's top, ``--only equiv,rtl,frozen``: all three PASS; 2,742 outputs and 6,310 registers proved equal to the patched synthesis; 0 changes to ports, pins, outline, clock tree and placement
     - 
     - 
     - 
     - none
     - 0 router violations
     - 40 cells added, 79 nets
     - 
   * - eco3-signoff-1
     - cd962b4's files before commit
     - ``eca_slice_1100lp``
     - SIGNOFF PASS (30 checks), figures equal to lp-signoff-2's, the slice for release 1.6's top
     - +35.9
     - 0
     - +10.4
     - none
     - 0 router violations
     - 20,810 synthesized, 26,285 placed
     - 51.7% at the floorplan
   * - eco3-signoff-1
     - cd962b4's files before commit
     - ``eca_slice_spares``
     - SIGNOFF PASS (30 checks), the slice for release 1.7's top
     - +90.6
     - 0
     - +9.3
     - none
     - 0 router violations
     - 21,013 synthesized, 26,315 placed
     - 
   * - eco3-signoff-1
     - cd962b4's files before commit, first bench patch
     - ``eca_top_1100lp_eco3``
     - SIGNOFF PASS (30 checks), 319.90 mW, IR 1.957% / 1.937%; bench check 1,959 s (its compile about 20 minutes)
     - +29.8
     - 0
     - +7.6
     - none
     - 0 router violations
     - 19,025 synthesized, 40 added
     - 
   * - eco3-pre
     - cd962b4's files before commit, first bench patch
     - ``eca_top_eco3``
     - stopped after its layout checks: ``grid`` FAIL, 153,814 supply pins of restored decaps and fillers on no net; equiv, frozen, slack, lvs PASS
     - +26.1
     - 0
     - 
     - none
     - 0 router violations
     - 40 added
     - 
   * - eco3-signoff-2
     - e6ce357 (record rows of the working tree)
     - ``eca_top_1100lp_eco3``
     - SIGNOFF PASS (30 checks), 319.90 mW of 326.0, IR 1.957% / 1.937%, 30/30 and 20/20 mutants; bench check 508 s
     - +29.8
     - 0
     - +7.6
     - none
     - 0 router violations
     - 19,025 synthesized, 40 added, 79 nets
     - 
   * - eco3-signoff-2
     - e6ce357 (record rows of the working tree)
     - ``eca_top_eco3``
     - SIGNOFF PASS (30 checks), 312.46 mW, IR 1.886% / 1.866%, 30/30 and 20/20 mutants
     - +26.1
     - 0
     - +9.9
     - none
     - 0 router violations
     - 18,908 synthesized, 40 added, 86 nets
     - 

place-1 ran ``make SYNTH_DIR=build/rec/synth PNR_DIR=build/rec/pnr platform
synth-slice place-slice slice-views synth-top place-top`` with the working
tree at dc573c3, where only the Makefile's default for the slice's timing
view and the routing rules of the slice were uncommitted. Both levels passed
the placed-design check (no unconstrained endpoint, no unmatched query, legal
macros, supplies connected). The development runs before it are in the
record "Placement timing of the trial netlist".

signoff-slice-1 ran ``make route-slice gds-slice views-slice`` and then
``signoff run signoff/eca_slice.toml --record`` on 7c307ef, with the bench's
working copy of that time. Its report excerpt is ``eca_slice-signoff.txt``.
Static IR drop was 0.67% on VDD and 0.69% on VSS (at most 1.0%), clock skew
at port registers 27.9 ps (at most 50), clock-pin slew 31.4 ps (at most 60),
lines and branches 100% covered, 29 of 30 drawn mutants and 20 of 20 control
mutants caught. The DRC deck ran on 36 of 154 windows and its 14,781 markers
lie in rules that stock blocks break too. LVS traced metal and vias to the
cells' pins only, since the kit has no LVS deck.

.. image:: eca_slice_placed.png
   :width: 45%

.. image:: eca_top_placed.png
   :width: 50%

The top runs are recorded in "First whole sign-off of the top", and the
excerpt of the passing one is kept beside it.

Surviving mutants
-----------------

The top's sign-off draw catches every mutant. Two mutants survive, one in
the slice's own draw and one in the top's ``--seed 2`` draw, and no test at
the ports can fail them:

* ``eca_sector_aligner.sv`` line 137, ``first_beat`` inverted in
  ``reader_leaving``: a sector's first write waits one more cycle when it
  meets the last read of the sector two before it in the same bank. The
  ``pacing`` test was written to fail it. It sends full masks back to back
  with the DMA engine's reaction to ISSUED varied on each stream (both at
  once, the old chunk 250 cycles late, the sectors 250 cycles late, and
  ``old_valid`` raised only after ``old_ready`` is seen), then ``sec_valid``
  gaps of one to three cycles around every sector end. Every full-stream
  pattern gives 261 cycles a chunk on the RTL and exactly 264 on the mutant,
  mean and longest alike. With gaps the periods are 311 and 313, and the
  latency is 8 cycles for both, also over 40 random gap seeds. The wait
  happens once per sector pair, four times a chunk, so the period of a full
  chunk can reach 260 + 4 = 264 but not more, and the 264-cycle bound holds
  only for full masks and full streams without backpressure, where the slice
  runs in one steady state whatever the DMA engine's reaction. The extra
  cycle comes before the first write, so the sector's last beat and its
  first delta beat move together and the latency stays 8, and the interlock
  only gets stricter, so the data cannot go wrong. The mutant therefore
  changes only timing within the specification's bounds.
* Top entry 9, count reset at allocation stuck: a FREE entry's count is
  always zero, and nothing can name a FREE entry, so the reset changes
  nothing. The checker's proof stayed undecided.

Clean rebuild
-------------

``make signoff`` on a fresh clone of cd9b4fe, with an empty HOME, rebuilt
both levels from synthesis to GDS and ran the sign-off command on each
level and the project's own checks in 32 min 48 s. Both levels gave SIGNOFF
PASS, and the record check found every figure within 2% of
``runs/signoff.csv``.

The release run release-1 repeated it on a clean clone of f82dc81, the ECO
stage and the clock-tree check included, with ``--record``, then ran the
sign-off command with the release bars at each level and built and read back
the hand-off views. Every step passed. Its record is "Release run of 1.0".

The ECO stage's runs eco-1 and eco-2 are recorded in "ECO stage on the
routed database", the hand-off views in "Hand-off views of both levels", the
worst paths of the signed-off layouts in "Worst paths of the signed-off
layouts", and the notes of the runs and the placed cells by class in
"Sign-off notes and cell counts". The pictures in this folder are drawn by
``make pictures`` from the final layouts.

The runs eco1-a to eco1-d and eco1-signoff-1 of release 1.1's functional
ECO are recorded in "ECO 1: saturating error counters on the released top",
and the clean-clone run release-1.1 in "Release run of 1.1".
The gap between the flow's own extraction and sign-off's, behind the "flow's
own" figures of the ECO rows, is studied in "Flow extraction against
sign-off extraction".

The runs spares-a to spares-f and spares-signoff-1 of release 1.2's spare
fields are recorded in "Release 1.2: spare fields on both levels", and the
clean-clone run release-1.2 in "Release run of 1.2". The spare rows' OpenRCX
figures are the stage's own timing on sign-off's kind of extraction.

The runs eco2-equiv-1 to eco2-e and eco2-signoff-1 of release 1.3 are
recorded in "Release 1.3: register change in metal on release 1.2's top",
and the clean-clone run release-1.3 in "Release run of 1.3".
Their OpenRCX figures are the stage's own timing on sign-off's kind of
extraction.

The runs grade-baseline, grade-a to grade-c of the 1.1 GHz grade are
recorded in "Release 1.4: the 1.1 GHz grade", and the clean-clone run
release-1.4 in "Release run of 1.4".

The runs lp-base-slice, lp-base-top, lp-a to lp-d, lp-signoff-1 and
lp-signoff-2 of the grade's low-power revision are recorded in "Release
1.5: power recovery on the grade", and the clean-clone runs release-1.5 and
release-1.5b in "Release run of 1.5".

The runs eco3-equiv-1, eco3-signoff-1, eco3-pre and eco3-signoff-2 of
releases 1.6 and 1.7 are recorded in "Releases 1.6 and 1.7: status reads in
a core reset".
