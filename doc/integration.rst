Njombe-ECA integration notes
============================

Njombe-ECA (``eca_top``) is one hard block of the storage DPU. It sits between
the host DMA engine and the NoC and contains four identical hardened slices
(``eca_slice``, instances ``u_slice0`` to ``u_slice3``), the descriptor
dispatch, the 32-entry conflict tracker, the 256-deep deferred queue and the
AHB-Lite register block. It is built on ASAP7 for a 1.0 GHz core clock
(``clk``) and an AHB clock (``hclk``) of up to 400 MHz. What is seen at the
ports and registers is specified in the interface specification (Njombe-ECA
interface), and how the block is built in the plan (Njombe-ECA design plan).

Both levels are signed off on their routed layouts, the slice in run
signoff-slice-1 (commit 7c307ef) and the top in run signoff-top-2 (commit
d456ace). The release run release-1, on a clean clone of f82dc81, rebuilt
both layouts byte for byte and passed again, with the release bars applied
(the run table, Runs, and the run record "Release run of 1.0"). Figures
below come from those runs unless another source is named.

Releases 1.6 (1.1 GHz) and 1.7 (1.0 GHz) are the parts to integrate
(section Status reads in a core reset). Release 1.7 is release 1.3 with one
functional ECO on its top. Release 1.3 is release 1.2 with one register
change made in metal: a write to a read-only register answers ERROR, and ID
reads 0x45434132 (Njombe-ECA interface, section Registers). Nine spares of
the top's cluster ``spare_c12`` make the change, and only the V1, M2, V2 and
M3 masks of the top differ from release 1.2 (section Spare cells below). No
cell, pin, port or clock cell changes, so everything below holds for it as
for release 1.2, and the slice is release 1.2's. ``make handoff`` builds the
top's views from the release 1.3 database, with the inventory that marks the
used spares.

Release 1.2 is release 1.1 with a field of
spare cells at both levels (section Spare cells below), placed in decap and
filler sites without moving a cell, so the outline, pins, NoC tracks, power
hook-up, clocks, resets and scan chains below hold for it unchanged. Its
timing is release 1.1's to within 0.2 ps (run record "Release 1.2: spare
fields on both levels"), and ``make handoff`` builds both levels' views from
the release 1.2 databases, with each level's spare inventory.

Release 1.1 is release 1.0's routed top
with one functional ECO: CRC_ERRORS and FRAMING_ERRORS saturate at
0xFFFFFFFF (Njombe-ECA interface, section Registers). The ECO adds 393 cells
in free sites of the west column and moves no cell, pin, port or clock
cell, so the outline, pins, NoC tracks, power hook-up, clocks, resets and
scan chains below hold for it unchanged. The slice is release 1.0's. The
top's timing moves from +30.2 to +26.1 ps of setup at SS (hold +9.9 ps
as before), and ``make handoff`` builds the top's views from the ECO'd
database, with the release named in each manifest row (run record "ECO 1:
saturating error counters on the released top").

The 1.1 GHz grade
-----------------

Release 1.4 is release 1.3 closed with ``clk`` at 909 ps. Function,
registers, ID and every cycle figure of the interface specification are
release 1.3's. The outline, signal pins and their order, supply pins, slice
places, channels, NoC tracks, M8 and M9 straps, port budgets (in ns), scan
chains, resets and the spare fields below hold for it unchanged. Sign-off
checks the outline and signal pins against release 1.3's top and release
1.2's slice, and ``make supply-places-1100`` checks the supply pins of both
levels and the four slice origins and orientations. Both levels were laid
out again, so every cell and wire differs from release 1.3.

What differs for the chip is the clock and the power. The grade's
constraints are ``constraints/eca_top_1100.sdc`` and
``constraints/eca_slice_1100.sdc``. Its clock insertion at the port
registers, from the sign-off runs of release-1.4 beside the runs
``eca_top_eco2`` and ``eca_slice_spares`` on release 1.3's top and release
1.2's slice:

.. list-table:: Mean clock arrival at the port registers
   :header-rows: 1

   * - Level, clock
     - Corner
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - Top, ``clk``
     - SS / TT / FF
     - 336.2 / 251.1 / 202.6 ps
     - 331.0 / 247.2 / 199.6 ps
   * - Top, ``hclk``
     - SS / TT / FF
     - 155.8 / 113.4 / 90.4 ps
     - 142.2 / 104.3 / 83.6 ps
   * - Slice, ``clk`` from its clock pin
     - SS / TT / FF
     - 192.2 / 139.4 / 110.5 ps
     - 193.4 / 139.8 / 110.4 ps

The chip's interface registers must be clocked at the grade's figures, 5
ps earlier at SS than for release 1.3 on ``clk`` and 14 ps earlier on
``hclk``. The skew at the top's port registers is 18.2 ps at SS (limit 5%
of the period, 45 ps).

The workload draws 343.2 mW at TT (312.5 mW at 1.0 GHz), with each active
SRAM at 4.4 mW. The static drop is 2.067% on ``VDD`` and 2.046% on ``VSS``
in the top (2.1% allowed) and 0.584% and 0.563% in a slice (0.9% allowed),
2.651% and 2.609% added, so 0.35% of the 3% is unused and none is set aside
for the chip grid. Both figures rest on the SRAM model.

``make handoff-1100`` writes both grade levels' views into
``build/grade_1100/handoff/`` with the grade's constraints and reads them
back as ``make handoff-check`` does for release 1.3 (run record "Release run
of 1.4"). The manifests name release 1.4 and the runs ``eca_slice_1100`` and
``eca_top_1100``.

Status reads in a core reset
----------------------------

Releases 1.6 and 1.7 are the parts to integrate: release 1.6 is release 1.5
for a 1.1 GHz part, and release 1.7 is release 1.3 for a 1.0 GHz part. Each
is its start release with one functional ECO on the top. A read of STATUS,
DEFER_HWM or a counter in a core reset now completes at once and reads 0,
where the start releases hold ``ahb_hreadyout`` low until the first
snapshot after the reset (Njombe-ECA interface, section Registers). A chip
that keeps release 1.3 or 1.5 must not read these registers while ``rst_n``
is low, or the AHB-Lite layer stalls for the whole core reset.

The ECO adds 40 cells in free sites beside the AHB slave in the west column
and moves no cell, pin, port or clock cell, so the outline, pins, NoC
tracks, power hook-up, clocks, resets, scan chains and spare fields of the
start release hold unchanged, as do its slice and constraints. Every
changed path is on ``hclk``. ``make handoff-1.6`` and ``make handoff-1.7``
write each part's views into ``build/eco3_1100lp/handoff/`` and
``build/eco3/handoff/`` and read them back.

The low-power revision of the grade
-----------------------------------

Release 1.5 is the 1.1 GHz grade with gated SRAM clocks and a smaller
sector CRC, and it takes release 1.4's place in a 1.1 GHz part. It draws
319.90 mW on the workload against release 1.4's 343.17 mW (326.0 mW
allowed), a slice 74.38 mW against 78.58 mW. Function, registers, cycle
figures, the 909 ps clock, outline, signal and supply pins, slice places,
port budgets, channels, NoC tracks, M8 and M9 straps and scan chains are
release 1.4's, and ``make lp-supply-places-1100`` checks the supply pins
and slice places against release 1.2's slice and release 1.3's top again.
The constraints are release 1.4's. Both levels were laid out again.

Each SRAM is clocked through a gate of its own (ICGx5 beside its clock
pin, ``u_clock_gate.u_icg`` in the SRAM's wrapper), which passes an edge
only in a cycle with ``ce_in`` high in the slices and while the deferred
queue holds a descriptor in the top. The gate stands where the SRAM's
buffer stood, fed from the register tree two levels above its nearest
leaf. In shift mode ``scan_en`` opens every gate. A slice SRAM's clock
arrives 215 to 248 ps after the slice's clock pin at SS.

.. list-table:: Mean clock arrival at the port registers
   :header-rows: 1

   * - Level, clock
     - Corner
     - Release 1.4
     - Release 1.5
   * - Top, ``clk``
     - SS / TT / FF
     - 331.0 / 247.2 / 199.6 ps
     - 312.2 / 232.8 / 187.8 ps
   * - Top, ``hclk``
     - SS / TT / FF
     - 142.2 / 104.3 / 83.6 ps
     - 170.7 / 124.4 / 99.0 ps
   * - Slice, ``clk`` from its clock pin
     - SS / TT / FF
     - 193.4 / 139.8 / 110.4 ps
     - 197.2 / 142.7 / 113.0 ps

The chip's interface registers must be clocked at these figures: ``clk``
19 ps earlier at SS than for release 1.4 (12 ps at FF) and ``hclk`` 29 ps
later (15 ps at FF). The top's clock-tree stage put no delay cell in front
of the register tree this time, where release 1.4 kept one of two, and the
routed ECO weighed the crossings on the new slice view and found none to
take out (worst stream input into a slice +28.3 ps, output +16.5 ps on the
flow's parasitics). The skew at the top's port registers is 7.4 ps at SS
(45 ps allowed), and the slice's clock insertion grew by 3.8 ps at SS.
These figures are those of run lp-signoff-2. Run lp-signoff-1, before the
CRC change, had ``hclk`` at 155.4 ps at SS. The top was laid out again on
the new slice views, and its ``hclk`` tree came out 15 ps longer.

By class, the block's power on the workload is 149.6 mW of the SRAMs'
fixed share, 79.3 mW on SRAM clock pins, 85.3 mW in the
standard cells of the slices and the top, and the rest in SRAM leakage and
data pins (plan, section Power recovery on the grade). The static drop is
1.957% and 1.937% in the top (2.1% allowed) and 0.744% and 0.667% in a slice
(0.9% allowed), 2.701% and 2.604% added of the 3%. Both figures rest on the SRAM model.

``make lp-handoff`` writes both levels' views into
``build/grade_1100lp/handoff/`` with the grade's constraints and reads them
back. The manifests name release 1.5, the runs ``eca_slice_1100lp`` and
``eca_top_1100lp`` and the commit of the release run (run record "Release
run of 1.5").

Outline
-------

=============  ===============================================  ==================================
Item           Figure                                           Set by
=============  ===============================================  ==================================
Outline        332.748 x 250.020 um (1.331 for 4:3)             ``flow/eca_top/floorplan.tcl``
Core           1.08 um inside the outline on every side         ``core_margin``, top settings
Slice          132.948 x 105.300 um, four in R0                 ``flow/eca_slice/floorplan.tcl``
Signal layers  M2 to M7 in the top, M2 to M6 in the slices      ``signal_layers`` of each level
Power layers   M8 and M9 over the whole outline, no M7 strap    ``flow/eca_top/power.tcl``
=============  ===============================================  ==================================

The slices form a 2x2 array against the east edge. The west column (55.9 um
of core) holds dispatch, tracker, deferred queue, the AHB slave and the reset
and clock-crossing synchronizers. The south strip (16.2 um below the south
row) holds the buffers of the ``sec_`` and ``old_`` ports, and the north strip
(14.0 um above the north row) those of ``chk_`` and ``pdl_``. The channels are
8.748 um between the slice columns and 7.020 um between the rows. They hold
standard cells only (among them the clock trunk and the crossing buffers), in
rows that stop 2 um short of each slice. The locked limits hold the outline
at 83,200 um2 at most (14,000 um2 for the slice). The positions are those of
the final layout of signoff-top-2.

===================================  ==========  ============================  ===========
Instance                             Place       Origin (um)                   Orientation
===================================  ==========  ============================  ===========
``u_slice0``                         south-west  57.024, 17.280                R0
``u_slice1``                         south-east  198.720, 17.280               R0
``u_slice2``                         north-west  57.024, 129.600               R0
``u_slice3``                         north-east  198.720, 129.600              R0
``u_defer_queue.u_sram_low``         west        1.080, 84.240                 MY
``u_defer_queue.u_sram_high``        west        1.080, 127.440                MY
===================================  ==========  ============================  ===========

Pins
----

The block is signed off in R0, and every signal pin stands on its outline.
Counts and layers are those of the final layout of signoff-top-2, and budgets
those of the top's constraints, which hold in both modes. The east edge has no
pins.

=====  =====================================================  =====  ======  ======  =============
Edge   Interface                                              Pins   Layers  Budget  Clock
=====  =====================================================  =====  ======  ======  =============
West   ``dsc_`` valid, ready, data                            456    M4, M6  450 ps  ``clk``
West   ``cpl_`` valid, ready, kind, tag, status               112    M4, M6  450 ps  ``clk``
West   ``scan_in``, ``scan_out``, chains 0 to 95 (slices)     192    M4, M6  450 ps  ``clk``
West   ``scan_in``, ``scan_out``, chains 96 to 111 (top)      32     M6      450 ps  ``clk``
West   ``scan_in``, ``scan_out``, chains 112 and 113 (top)    4      M6      450 ps  ``hclk``
West   ``ahb_`` signals                                       93     M6      1.0 ns  ``hclk``
West   ``clk``, ``hclk``                                      2      M6      \-      see Clocks
West   ``rst_n``, ``hresetn``                                 2      M6      \-      see Resets
West   ``scan_en``, ``test_mode``                             2      M6      \-      see Scan
South  ``sec_`` valid, ready, data, last                      524    M5      400 ps  ``clk``
South  ``old_`` valid, ready, data                            520    M5      400 ps  ``clk``
North  ``chk_`` valid, ready, data, last                      524    M5, M7  500 ps  ``clk``
North  ``pdl_`` valid, ready, data, last, sector              2,072  M5, M7  500 ps  ``clk``
=====  =====================================================  =====  ======  ======  =============

That is 895 pins on the west edge (435 on M4, 460 on M6), 1,044 on the south
edge (all M5) and 2,596 on the north edge (1,734 on M5, 862 on M7). Along the
west edge, from south to north, stand the ``dsc_``, ``cpl_`` and scan pins of
slices 0 and 1 (y 1.1 to 83.2 um), the AHB pins with ``hclk`` and ``hresetn``
(84.5 to 123.7 um), ``rst_n``, ``clk``, ``scan_en`` and ``test_mode`` (124.6 to
129.2 um), the top's own chains (130.5 to 168.9 um) and the pins of slices 2
and 3 (170.5 to 248.9 um). On the north and south edges each stream pin stands
in line with the matching pin of its slice, byte by byte, so the pins of
slices 0 and 2 lie over the west slice column and those of slices 1 and 3
over the east one. The handshake pins of each column are in its middle (x
about 121 and 266 um).

The budgets count from the mean clock arrival at the block's port registers,
not from the clock pin. An input budget is the time the chip may spend from
that reference to the pin. An output budget is the time the chip needs from
the pin to its capturing register, setup included. Every minimum delay is 0.
The sign-off drove each input from a ``BUFx4_ASAP7_75t_R`` and loaded each
output with 4 fF, so a weaker driver or a larger first load on the chip side
comes out of the budget. The stream ports have no register in the top, and
their port registers are in the slices, behind buffers only.

NoC tracks on M7
----------------

M7 runs vertically at a 0.064 um pitch, with 5,199 tracks from x = 0.016 um in
the block's coordinates. The chip owns every third track over the whole
outline, track k where k mod 3 is 0, which is x = 0.016 + 0.192 n um for n = 0
to 1,732 (1,733 tracks). Placed at x = X on the chip, the block needs the
chip's NoC tracks at X + 0.016 + 0.192 n um. The top routes on the other two
thirds, and used 2,836 of those 3,466 tracks in signoff-top-2. The slices'
abstract covers M1 to M6 only, so M7 over the slices belongs to the top and
the NoC.

The layout keeps the reserved tracks free in three ways (settings ``noc_*``
and ``stack_track_*`` in ``flow/eca_top/settings.tcl``):

* The floorplan puts an M7 obstruction as wide as a minimum wire (0.032 um)
  on every reserved track, from the south edge to the north edge.
* Pin placement skips the reserved tracks.
* The power grid draws no M7 strap. Its V6 and V7 stacks, joined by a small
  M7 patch, stand only on tracks where k mod 15 is 1, never a NoC track.

``make check-noc`` (``scripts/check_noc_tracks.tcl``) reads the final DEF and
fails on any top-level M7 shape (wire, via, pin or power stack) within the
track centre plus or minus 0.048 um, which is half a minimum width and one
minimum spacing. It also fails on a reserved track that is not blocked and on
a power stack off the free tracks. On signoff-top-2 it reported 1,733
reserved tracks, 0 violations and 29,192 of 29,192 stacks on free tracks.

Over the block the chip may draw M7 NoC wires of minimum width (0.032 um) on
the reserved tracks, running through the outline, and its connections to the
block's M9 straps (see Power). A wider NoC wire reaches into the keep-out that
the check holds the block to. The chip must draw nothing else inside the
outline. In particular, a NoC wire may not drop to M6 or rise to M8 within
it, because M6 carries the top's signals and straps and M8 is covered by the
block's straps every 0.54 um.

Power
-----

``VDD`` and ``VSS`` are the only supplies. The top's supply pins are its M9
straps. The M8 straps below them drop onto the top's own M6 straps and onto
the slices' M6 supply pins through single V6 and V7 stacks (14,922 on ``VDD``
and 14,270 on ``VSS``). Widths and pitches are set in
``flow/eca_top/settings.tcl``, and the positions are those of the final DEF of
signoff-top-2, in the block's coordinates (slice pins from the slice origin).

================  ==========  ========  =======  ==========  ==========  ==========================
Layer             Direction   Width     Pitch    First VDD   First VSS   Straps per net
================  ==========  ========  =======  ==========  ==========  ==========================
M9                vertical    1.6 um    5.4 um   x = 2.43    x = 5.13    61, y 1.071 to 248.949 um
M8                horizontal  0.36 um   1.08 um  y = 1.35    y = 1.89    230 VDD, 229 VSS
M6 (slice pins)   horizontal  0.288 um  5.4 um   y = 2.43    y = 5.13    19 per slice
================  ==========  ========  =======  ==========  ==========  ==========================

The M8 pitch divides both the distance between the slice rows (112.32 um) and
the slice strap pitch, so one M8 phase lies over the M6 pins of both rows.

The chip grid connects to the 61 M9 straps of each net, either by continuing
them past the outline or by vias from the layer above. The IR-drop analysis
took ideal sources on all of them. A chip grid that reaches only some of the
straps therefore does not meet the figures below, and the analysis must be
run again with the chip's own connection points.

=============================  =====  ================  ================  ===============
Level                          Limit  VDD               VSS               Run
=============================  =====  ================  ================  ===============
``eca_slice``, from its M6     1.0%   0.670% (4.69 mV)  0.687% (4.81 mV)  signoff-slice-1
``eca_top``, from its M9       2.0%   1.886% (13.2 mV)  1.866% (13.1 mV)  signoff-top-2
Both levels added              3%     2.56%             2.55%
=============================  =====  ================  ================  ===============

The specification allows 3% of static drop per rail, and the locked limits
share it out as 2.0% for the top and 1.0% for each slice, since their drops
add. That split takes the whole 3%, so none of it is left for the chip grid
and the bumps. Their drop comes on top of the block's and must be budgeted by
the chip. On the last runs 0.44% on ``VDD`` and 0.45% on ``VSS`` of the 3%
were not used. This is margin of those runs, not a share set aside for the
chip.

The drop was computed on the activity of the workload run, with each slice
counted at the 71.7 mW of its own run and each active SRAM at 4 mW. The top
drew 312.4 mW at TT on that run (signoff-top-2). Both figures rest on the
SRAM model and are estimates (see SRAM model).

Clocks
------

Both clocks enter on M6 at the west edge, ``clk`` at y = 126.096 um and
``hclk`` at y = 123.280 um. The constraints define them with the default 50%
waveform, at 1.0 ns and 2.5 ns in the functional mode and both at 10 ns in the
shift mode, with 30 ps of setup and 8 ps of hold uncertainty. Every register
is a rising-edge scan flop. ``clk`` reaches the slices through a balanced trunk
in the channels to the middle of each slice's west edge. The clock-tree stage
delays whichever side is early until the slices' registers line up with the
top's at SS (``flow/eca_top/cts.tcl``).

The sign-off of signoff-top-2 measured the mean arrival at the port registers
and their skew, counted from the clock pin.

===========  =====================================  ========  ========  ========
Clock        Figure                                 SS        TT        FF
===========  =====================================  ========  ========  ========
``clk``      mean arrival at port registers         336.1 ps  251.0 ps  202.5 ps
``clk``      skew at port registers (limit 50 ps)   8.4 ps    7.8 ps    7.3 ps
``hclk``     mean arrival at port registers         155.3 ps  113.1 ps  90.2 ps
``hclk``     skew at port registers (limit 125 ps)  2.6 ps    2.0 ps    3.3 ps
===========  =====================================  ========  ========  ========

``make clock-trees`` (``scripts/clock_tree.tcl``) measures every register
clock pin of ``clk`` at SS on the final layouts. On signoff-top-2 it gave 337.3
to 351.1 ps at the top's own 5,708 registers (skew 13.8 ps) and 171.4 to 211.2
ps from the slice clock pin to the slice's 4,786 registers (skew 39.8 ps),
both within the 50 ps limit. It has no FF run, so at FF only the port-register
figures above were measured.

The chip clock tree must deliver:

* ``clk`` and ``hclk`` at their pins with at least the drive of a
  ``BUFx4_ASAP7_75t_R``, which the sign-off assumed for every input.
* The chip's registers on the ``dsc_``, ``cpl_``, ``sec_``, ``old_``,
  ``chk_`` and ``pdl_`` interfaces clocked at the block's mean port-register
  arrival of ``clk`` (336 ps at SS, 203 ps at FF), and those on ``ahb_`` at
  that of ``hclk``. Any offset from it comes out of the port budgets.
* Jitter, and the skew between the chip's interface registers and that mean,
  within the 30 ps of setup and 8 ps of hold uncertainty, or else taken from
  the budgets.

``clk`` and ``hclk`` need no balance against each other.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both
are active low and asynchronous at the pin. Each passes two flip-flops of its
own clock (``eca_reset_sync`` over ``eca_sync``) for assertion as well as
release. ``rst_n`` has five synchronizers, one in the top and one in each
slice, and ``hresetn`` has one in the top. In the functional mode each raw
reset is bounded by one period of its own clock up to the synchronizers and
has no hold check, so the chip may drive it from any glitch-free source.

===========  ==========================================  =====================================
Reset        Minimum length                              Clears
===========  ==========================================  =====================================
``rst_n``    16 ``clk`` cycles, with ``clk`` running     tracker, queues, slices, counters,
                                                         DEFER_HWM, the core's copy of CONFIG
``hresetn``  16 ``hclk`` cycles, with ``hclk`` running   AHB slave to idle, CONFIG to 0xF
===========  ==========================================  =====================================

These lengths and what each reset alone does are set in the interface
specification, section Resets. It sets no order between the two resets.
Either may be asserted alone or both together, and no port takes a transfer
while the logic behind it is in reset. Note that after a reset of the core
domain ``dsc_ready`` stays low until the AHB side has sent CONFIG again, which
it does once it sees the core reset end. Descriptor traffic therefore resumes
only while ``hclk`` runs and ``hresetn`` is high.

AHB clock crossing
------------------

The AHB slave and its registers run on ``hclk``. The core side of the register
block (``u_core_regs``), with the counters and the core's copy of CONFIG, runs
on ``clk``. The two clocks are asynchronous. Multi-bit values cross by a
request and acknowledge handshake whose data is held while the other side
samples it, and held data is never reset.

==============================================  ==========  ==========================================
Crossing                                        Direction   Scheme
==============================================  ==========  ==========================================
config request, snapshot acknowledge, AHB up    into clk    two-flop synchronizer
config acknowledge, snapshot request, core up   into hclk   two-flop synchronizer
slice enables (CONFIG)                          into clk    held, taken after the synchronized request
status snapshot (STATUS, DEFER_HWM, counters)   into hclk   held, copied behind a clock gate that the
                                                            synchronized request opens
==============================================  ==========  ==========================================

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one
period of the capturing clock, with ``set_false_path -hold``. No clock group
or blanket false path is used. The crossing check of the sign-off passed all
8 of its items on signoff-top-2.

The chip must not assume any of the following (the bounds are those of the
interface specification, section Registers):

* any phase or frequency relation between ``clk`` and ``hclk``.
* that a CONFIG write acts at once. It reaches the ``dsc_`` ports within the
  specification's bound, which grows as ``hclk`` slows below 400 MHz.
* that a status or counter read is current. It returns a snapshot taken
  within the specification's bound before the read, and in the first cycles
  after ``hclk`` restarts it can return one taken before ``hclk`` stopped.
* that the counters move with the completions. A chunk can be counted before
  its DONE leaves while ``cpl_ready`` is low.
* that a read completes without wait states after either reset. It can be
  held until the first snapshot after that reset has arrived.

Scan
----

Scan is full scan with muxed scan flops, stitched by placement, with at most
500 flops a chain and one clock a chain. ``scan_out[i]`` follows
``scan_in[i]``. Every scan flop has only an inverting output, so a chain of odd
length returns its input inverted. The lengths are those of the scan
stitching of the signed-off layouts.

==========  =================================  ========  =============
Chains      Where                              Clock     Flops a chain
==========  =================================  ========  =============
0 to 95     slices, slice s on 24s to 24s+23   ``clk``   199 or 200
96 to 111   top                                ``clk``   356 or 357
112, 113    top                                ``hclk``  300
==========  =================================  ========  =============

``make scan-shift-slice scan-shift-top`` shifts every chain at the shift
period of 10 ns (100 MHz) on the placed netlists. It passed on all 114 chains
in release-1.

In functional use the chip must hold ``scan_en`` and ``test_mode`` at 0.
``test_mode`` at 1 hands each raw reset straight to the flops, past the
synchronizers, and ``scan_en`` at 1 opens every clock gate and shifts every
chain, so a glitch on either disturbs a running block. The constraints set
both by case analysis, to 0 in the functional mode and to 1 in the shift
mode, and the hand-off Liberty views hold both at 0. In the shift mode
``rst_n`` and ``hresetn`` are timed as inputs with 450 ps budgets on their own
clocks.

Only shift was signed off. No capture mode was timed, and a transition of
``scan_en`` or ``test_mode`` is not timed in either mode, so capture timing
and the switch between shift and capture are left to the chip's test team.

Keep-outs and halos
-------------------

Inside the block the floorplan scripts set these keep-outs:

* A 2.0 um halo, in which the rows are cut, around every macro. These are the
  eight SRAMs of each slice, and in the top the two SRAMs and the four slices
  (``macro_halo`` in the settings of each level, used by the macro scripts).
* In each slice, a 6 um placement blockage between the two columns of each
  SRAM cluster, which carries the outer column's pins (``macro_channel`` in
  ``flow/eca_slice/settings.tcl``).
* 1,820 fixed buffers, one for each stream net that crosses the other slice
  row, which the repairs leave alone (``flow/eca_top/pins.tcl``).

The block asks for no halo outside its outline. Its pins stand on the
outline, and its supply shapes stop at least 1.05 um inside it. The chip must
place no cell and draw no shape inside the outline other than the NoC wires
and the supply connections above.

Spare cells
-----------

Release 1.2 carries a field of spare cells at both levels for metal-only
fixes (plan, section Spare field). The slice's field is in each of its four
instances.

=========  ========  =====  ============================================  ========
Level      Clusters  Cells  Where                                         Reach
=========  ========  =====  ============================================  ========
Slice      23        506    whole core around the SRAMs, pitch 24 um      30 um
Top        26        572    west column (24 x 30 um), north and south     30 um
                            strips (140 um); none in the channels
=========  ========  =====  ============================================  ========

* Each cluster holds six tie cells and 16 spares: BUFx4, INVx2, INVx4, two
  NAND2x1, two NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2, XNOR2x2,
  AO22x1 (a multiplexer with the INVx2 on its select) and two DFFHQNx1, all
  RVT.
* Names are ``spare_cNN_TYPE_K`` (``spare_c07_nand_1``, ``spare_c12_flop_0``),
  tie cells ``spare_cNN_tie_K`` and tie nets ``spare_cNN_low_K``. Cells and tie
  nets are ``dont_touch``.
* The inventory of each level (``eca_slice_spares.csv``, ``eca_top_spares.csv``
  in the hand-off) gives every spare's cell, type, centre, orientation and
  tie net. The top's file also lists the spares of the four slice instances
  at top coordinates. ``scripts/spare_inventory.py`` writes both from the
  final DEFs.
* Every register lies within 30 um of every cell of a whole cluster, which
  keeps one connection through a spare under 81 ps at SS with an x2 driver.
  72 registers of ``u_issue_port3.iss_desc`` and ``u_done_port1.arrive_tag``
  in the top, some of which stand in the channel between the slice rows, are
  within 60 um (``make spare-reach``).

Using a spare
~~~~~~~~~~~~~

* Every input of a spare, the flops' D and clock too, sits on its group's
  tie net, one M2 wire with a V1 via to each input pin. The outputs are open.
* To use a spare, remove the V1 vias of its inputs from the tie wire, cut the
  M2 wire back where the spare was the last on it, and draw new wires from
  its pins. No other tie connection changes, and the tie cell stays.
* A spare flop is no clock sink and is on no scan chain. Clock it from the
  nearest leaf net of the tree (``clknet_leaf_*``) of the right clock gate.
  The project's clock-tree check then counts one more register on that leaf,
  and sign-off's ``[frozen]`` ``clock_tree`` reports the added sink, which the
  change lists under ``except``. The flop stays out of scan unless the change
  also cuts a chain between two neighbours and stitches it in.
* A metal-only change is signed off with ``[frozen]`` ``start`` = the release
  1.2 final DEF and ``keep`` = ``base_layers``, which holds every cell in its
  place, decaps and fillers too. Using a spare rewires V1 and M2 over it, so
  those layers cannot also be held with ``layers``. Sign-off counts a V1 via
  as an M1 change as well, even where its landing lies inside the pin and
  the M1 mask stays as it is, so M1 cannot be held either.

Release 1.3 as an example
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is the first change made with the spares (plan, section Release
1.3 register change). Its stage (``eco/eco2/``) takes a table of pin moves,
removes the tie vias of the spare inputs that it uses, cuts the tie wires
back on M2, and routes only the changed nets, on M2 and M3, with every other
wire of the layout held where it is. A net that only gains a pin keeps its
wires and gets a branch from the new pin to the nearest point of its old
wire.

=====================  =============================================================
Item                   Release 1.3
=====================  =============================================================
Spares used            ``spare_c12``: ``nor_0``, ``nor_1``, ``nand_0``, ``inv_0``,
                       ``oai21_0``, ``invx4_0``, ``oai22_0`` (error flag),
                       ``xnor_0``, ``mux_0`` (ID bits 1:0)
Tie vias removed       19, from the six tie nets of ``spare_c12``
Nets changed           26: 9 new, 3 drawn again, 8 with a branch, 6 tie nets
Masks changed          V1, M2, V2, M3 (``make eco2-masks``)
Masks unchanged        every base layer, M1, V3 to M9
=====================  =============================================================

The marked inventory (``eca_top_spares.csv`` of the hand-off, columns
``state`` and ``use``) lists the used spares and their nets. Cluster
``spare_c12`` no longer counts as whole, and every register still lies
within 30 um of a whole cluster (worst 28.8 um, ``make spare-reach-eco2``).
A second change near ``u_ahb_slave`` would use ``spare_c10``,
``spare_c11`` or ``spare_c13``.

Margin for a spare
~~~~~~~~~~~~~~~~~~

A spare adds its reach delay to every path through it: about 74 ps at 30 um
in the top and 81 ps in the slice, 54 and 60 ps at 20 um. Every register of
the slice and every ``hclk`` register of the top has that much setup slack at
SS. In the top, 53 of the 5,708 ``clk`` registers (0.9%) do not at 30 um,
and 24 at 20 um. They are in ``u_core_regs``'s counters, ``u_tracker``'s
``entries_in_use`` and ``held`` bits and the issue queues' ``room`` flags,
where a fix needs a base-layer change or a spare ahead of a path with more
slack (``make spare-margin``, plan section Margin for a spare).

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``
from the final layouts and the last whole sign-off run, with a manifest that
lists every file and its checksum. ``make handoff-check`` then reads each
level's views back in a fresh timing session and compares the worst slack
with that level's sign-off run.

==============  ==============================================================================
View            Contents
==============  ==============================================================================
GDS             both levels, the top merged with the slice GDS
LEF abstract    slice as the top was laid out with, top with every third M7 track open,
                ``VDD`` and ``VSS`` pins on M8 and M9, and M8 and M9 obstructed between them
Liberty         SS, TT and FF, functional mode, ``scan_en`` and ``test_mode`` held at 0
Netlist         one without taps, fillers, decaps and supplies, one for LVS with every cell
                and its supply connections
SPEF            extracted from the final DEF as in the sign-off
SDC             standalone, one per mode and corner, with the port budgets counted from a
                reference pin chosen by that corner's clock arrivals
Reports         the sign-off report, the IR-drop voltage and current maps, and the timing
                reports of each mode and corner
Spares          the spare inventory of the level (section Spare cells)
==============  ==============================================================================

SRAM model
----------

Every SRAM is ``fakeram_256x64`` (16.72 x 42 um, single port, pins on its left
edge in M4), 34 in all. The kit gives it a typical timing view only and no
layout, which limits what the sign-off can say about it:

* Its timing view is read at every corner with a 10% derate, twice that of
  the cells. The plan takes a clock to output of 218 ps and 50 ps of setup and
  hold from it. Slack on paths through an SRAM is an estimate.
* Its power is taken as 4 mW per active macro, the power setting of the
  locked limits. Power and IR drop are estimates.
* The GDS leaves the macro empty, and DRC and LVS treat it as a black box.

The production macro's views must replace the model before tape-out, and
SRAM timing, power, IR drop, DRC and LVS must then be run again. No netlist,
LEF or DEF of either level names the withdrawn 256x128 shape
(``make check-withdrawn``).

Other limits of the sign-off that the chip team should know:

* ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins.
* The DRC deck ran on a sample of windows (177 of 884 at the top, 36 of 154
  in the slice), and markers in rules that stock blocks also break were not
  judged.
* The kit has no antenna rules, so no antenna check was made.
* Power comes from activity without cell delays, so glitch power is left out.

Rebuilding the views
--------------------

Everything is built from the checkout into ``build/``, which starts empty and
is never committed. ``make signoff`` builds the platform copy without the
withdrawn SRAM shape, synthesizes and lays out both levels to GDS, writes the
slice's views, and runs the sign-off command on each level and then the
project's own checks. In release-1 it took 51 min 31 s on 8 threads, with
the slice's release run beside it. For release 1.1 it also applies ECO 1 to
the released top and signs off the ECO'd top, and for release 1.2 it places
the spare fields on both levels and signs off both. ``make handoff`` then
writes the views above from the release 1.2 layouts, and ``make
handoff-check`` reads back both levels' views.

The tools, their versions and which one runs each step are listed in the
tool notes (Tools) in ``tools/``, section Which tool runs each step. The open
tools are Yosys, OpenROAD, KLayout and Verilator, with the ORFS ASAP7 platform
in ``$FLOW_HOME`` and the machine's ``signoff`` command.
