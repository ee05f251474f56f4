Release 1.2: spare fields on both levels
========================================

Release 1.2 places clusters of spare cells into free sites of the released
layouts, the slice's release 1.0 final database and the top's release 1.1
final database, so that a later fix can be made in the metal layers alone.
The plan's section Spare field gives the mix, the names, the tie-off and the
reach. The stage is ``flow/spares/place.tcl``, run as ``13_eco`` in
``build/spares/pnr/LEVEL/``, followed by the release flow's fill, final and
GDS. No cell of the start moves, and no wire of the start changes.

Cause and fix
-------------

The first trials placed each cluster with the detailed placer around its
grid point and let the router lay the tie nets. The spares took sites that
had held decap cells, under M2 wires of other nets, so the router moved
neighbours out of the way. In the slice it moved 76 nets besides the 24 tie
nets (run spares-a), three of them clock leaf nets, for example::

    net77
    -      NEW M2 ( 75897 76491 ) ( 77589 * )
    +      NEW M2 ( 75897 76491 ) ( 75969 * )
    +      NEW M4 ( 75969 76476 ) ( 77589 * )

Holding the tie nets to M2 made it worse (94 nets, spares-b), and holding
every other net ``dont_touch`` changed nothing. A metal-only ECO counts
every touched wire, so the stage now keeps the router out entirely:

* Each tie cell heads a group of two or three spares in one row, and the
  group's tie net is one M2 wire along a track. The stage finds, near each
  grid point, a track that no wire, via or cell pin on M2 uses over the
  group's width, with the sites below held only by decap and filler cells,
  and places the group's cells in order into those sites.
* The stage draws the M2 wire and one V1 via to each input and to the tie
  output, and checks the result with the router's checker. It must find no
  violation.
* Cells whose own M2 pins or obstructions would meet other wires are placed
  only where those tracks are free too. The scan flop SDFHx1 covers five of
  the six M2 tracks over its width and the x1 XOR and XNOR two, so with them
  the field found almost no place (70 violations in spares-d, mostly shorts
  of the scan flop's SE pin with wires on its track). The mix therefore uses
  the plain flop DFFHQNx1 and the x2 XOR and XNOR.
* The ends of wires on the next track keep a corner and end-of-line
  distance from the tie wires (four such violations in spares-d).
* With four groups a cluster, groups spread over up to 15 um and 39
  registers of the slice ended beyond the 30 um reach (spares-e). With six
  groups of two or three spares the clusters are tighter, and every register
  is within reach (spares-f).

.. list-table:: Trials on the slice
   :header-rows: 1

   * - Run
     - Placement and tie routes
     - Clusters
     - Nets touched besides the tie nets
     - Reach (30 um)
   * - spares-a
     - placer and router, one tie net a cluster
     - 24 of 30
     - 76
     - worst 25.1 um
   * - spares-b
     - as spares-a, tie nets on M2 only
     - 24 of 30
     - 94
     - not run
   * - spares-c
     - four groups on free M2 tracks, router
     - 23 of 30
     - 61
     - not run
   * - spares-d
     - four groups, tie wires drawn, scan flop and x1 XOR
     - 22 of 30
     - 70 router violations
     - not run
   * - spares-e
     - four groups, tie wires drawn, final cells
     - 20 of 30
     - 0
     - FAIL, 39 registers up to 33.5 um
   * - spares-f
     - six groups, tie wires drawn, final cells
     - 23 of 30
     - 0
     - PASS, worst 27.4 um

Plan against result
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Slice
     - Top
   * - Clusters
     - on the grid, none in the channels
     - 23 (7 grid points on the SRAM columns had no place)
     - 26 (22 in the west column, 2 in each port strip)
   * - Cells added
     - about 1% to 2% of the placed cells
     - 506, 1.96% of 25,809
     - 572, 1.96% of 29,167
   * - Tie nets, the only new wires
     - one a group
     - 138
     - 156
   * - Reach
     - 30 um, 60 um for two port buses of the top
     - worst 27.4 um
     - worst 28.2 um, far buses 54.6 um
   * - Cells moved, nets touched besides the tie nets
     - 0
     - 0
     - 0

Sign-off
--------

Run spares-signoff-1 (commit a4c0b40, working tree, 8 threads) gave SIGNOFF
PASS on ``signoff/eca_slice_spares.toml`` (29 checks) and
``signoff/eca_top_spares.toml`` (30 checks), each with ``--record``, so that
runs/signoff.csv gained the rows of both and kept every earlier row. The
clean-clone run release-1.2 repeated both and passed the release bars
(record "Release run of 1.2"), whose logs are excerpted in
``eca_slice_spares-signoff.txt`` and ``eca_top_spares-signoff.txt``::

    PASS  frozen       7 of 7 items passed, 110 s
            note: clock_tree: frozen.except allows 52 changes
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS eca_top_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures (slice): cells_added=506 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=138
    figures (top):   cells_added=572 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=156

The frozen tables keep ports, pins, pin order, outline, clock tree and
placement. The clock tree check counts the spare flops as added registers
(46 in the slice, 52 in the top), although their clock pins are tied low, so
they are listed under ``except``. The decap and filler cells taken are not
counted as removed. The first whole run of the slice, on the draft
configuration, failed structure (an ``[[allow]]`` for constant outputs that
matched nothing), frozen (those flops) and goals (set for the first trial's
field), and the configuration was corrected before spares-signoff-1.

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.2
     - Top 1.1
     - Top 1.2
   * - Setup, all modes at SS
     - +90.678 ps
     - +90.565 ps
     - +26.105 ps
     - +26.105 ps
   * - Hold, all modes at FF
     - +9.295 ps
     - +9.296 ps
     - +9.947 ps
     - +9.946 ps
   * - Flat timing, setup and hold
     -
     -
     - +26.1 / +9.3 ps
     - +26.1 / +9.3 ps
   * - Placed cells
     - 25,809
     - 26,315
     - 29,167
     - 29,739
   * - SLVT share
     - 0.2%
     - 0.2%
     - 4.8%
     - 4.7%
   * - Nets rerouted
     -
     - 138 (tie nets)
     -
     - 156 (tie nets)
   * - Wire length
     - 220,746 um
     - 220,891 um
     - 532,937 um
     - 533,095 um
   * - Total power (workload)
     - 71.6823 mW
     - 71.6828 mW
     - 312.456 mW
     - 312.458 mW
   * - Leakage
     - 1.03686 mW
     - 1.03691 mW
     - 0.28929 mW
     - 0.28935 mW
   * - Decap cells taken
     -
     - 282 (4,856 sites)
     -
     - 279 (5,478 sites)

The slice's setup falls by 0.11 ps. The new tie wires lie beside other
wires, whose extracted capacitance they raise a little, which is the likely
cause; it was not traced further. Every other figure moves by less than
0.01 ps or 0.01%.

Stage report
------------

``13_eco_changes.rpt`` lists every added cell, every decap and filler cell
taken and every tie net. The slack table comes from OpenRCX parasitics of the
start and of the stage's DEF (``13_eco_slacks.rpt``), as sign-off extracts
them, and ``13_eco_rerouted.rpt`` compares every net's wiring with the start.

::

    eca_slice                               eca_top
    clusters 23                             clusters 26
    cells_added 506                         cells_added 572
    decaps_taken 282 (4856 sites)           decaps_taken 279 (5478 sites)
    fillers_taken 17                        fillers_taken 23
    cells_moved 0                           cells_moved 0
    tie_nets 138                            tie_nets 156
    router_violations 0                     router_violations 0
    rerouted 0                              rerouted 0
    new with routing 138                    new with routing 156

    scene      setup before/after  hold before/after (ps)
    eca_slice  func_slow  91.6 / 91.6      func_fast 9.3 / 9.3
    eca_top    func_slow  25.6 / 25.6      func_fast 10.0 / 10.0

The stage's timer reads setup 0.9 ps above sign-off's in the slice and 0.5
ps below it in the top, on the same kind of extraction. The spares touch no
timed path, so no slack moves.

Inventory
---------

``scripts/spare_inventory.py`` writes ``eca_slice_spares.csv`` and
``eca_top_spares.csv`` from the final DEFs and refuses a field whose names,
mix, ties or open outputs are wrong. The top's file lists its own 572 spares
and the 2,024 of the four slice instances at top coordinates, 2,596 in all::

    level,cluster,cell,type,master,x_um,y_um,orientation,tie_net
    eca_top,00,spare_c00_tie_0,tie,TIELOx1_ASAP7_75t_R,6.129,10.125,FS,spare_c00_low_0
    eca_top,00,spare_c00_tie_1,tie,TIELOx1_ASAP7_75t_R,7.749,10.125,FS,spare_c00_low_1

Every cluster of both levels holds 22 cells: six TIELOx1, one BUFx4, INVx2,
INVx4, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2, XNOR2x2 and AO22x1, and
two each of NAND2x1, NOR2x1 and DFFHQNx1.

Reach
-----

``make spare-reach`` measures, for every register, the largest Manhattan
distance to the cells of each whole cluster and takes the nearest cluster::

    eca_slice  registers 4786, whole clusters 23 of 23
    PASS spare reach: 4786 registers within 30 um of a whole cluster (worst 27.4 um)
    eca_top    registers 6308, whole clusters 26 of 26
    far registers 72, limit 60 um, worst u_done_port1.arrive_tag\[7\]$_DFF_P_ 54.648 um from cluster c11
    PASS spare reach: 6236 registers within 30 um of a whole cluster (worst 28.2 um), 72 within 60 um

``make spare-reach-refuses`` takes cluster c03 out of a copy of the slice's
final DEF, and the check then fails::

    FAIL spare reach: 15 of 4786 registers beyond their reach of a whole cluster, first u_sector_intake.input_data\[69\]$_DFF_P_ (33.0 um), ...

Pictures
--------

The whole slice and the whole top with the spares marked, drawn by ``make
spare-pictures``:

.. image:: eca_slice_spares.png
   :width: 400

.. image:: eca_top_spares.png
   :width: 400

Not run
-------

* No metal-only change was made with a spare, so the connection delay of
  the plan's reach table is computed, not measured on the layout.
* The top's far buses rest on a one-wire connection from the column. The
  wire into such a spare is as long as the released one, which the reach
  table does not cover.
* The kit gives no capacitance for its decap cells, so the decap taken is
  given in cells and sites only.
