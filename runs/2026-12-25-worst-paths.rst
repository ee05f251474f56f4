Worst paths of the signed-off layouts
=====================================

These are the closest setup and hold paths of the layouts that signed off
in signoff-slice-1 (7c307ef) and signoff-top-2 (d456ace), at each level and
across the flat hierarchy. The slacks come from the sign-off command's own
reports. The flat slacks come from the flat timing check (``make
flat-timing``), which timed the same DEFs with sign-off's extraction. Places,
depths and stage delays come from our own sessions with
``scripts/worst_paths.tcl``.

Coordinates are in um from the level's origin, or from the top's origin for
the top and the flat hierarchy. In the slice the SRAM columns span x 1.1 to
40.5 (west) and 92.4 to 131.9 (east), and y 10.8 to 96.0. The strips below
and above them hold the south and north port logic. In the top the slices
stand at x 57.0 and 198.7, y 17.3 and 129.6 (133.0 x 105.3 um each). The west
column lies west of x 57.0, and the port strips lie south of y 17.3 and north
of y 234.9.

Sessions
--------

Each session reads one level and one mode and corner. The libraries of the
corner are read with the SRAM's typical view and the sign-off extraction of
that corner. The SDC of the level is read with ``SIGNOFF_MODE`` set, and the
clocks are propagated. The slice and the top are read from their final DEFs
in OpenROAD, which also writes each instance's box to ``places.tsv``. The
flat session reads both final netlists in OpenSTA, with the slice's
extraction under each slice instance, and places each cell from those files.
Each session reported the three worst setup paths and the three worst hold
paths of each path group, the three worst hold paths from input ports, and
every endpoint of the live ready inputs::

    for level in eca_slice eca_top; do
      for session in "func SS" "func FF" "shift FF"; do
        set -- $session
        PATHS_LEVEL=$level PATHS_MODE=$1 PATHS_CORNER=$2 PATHS_DIR=build/paths \
          openroad -no_init -no_splash -threads 4 -exit scripts/worst_paths.tcl
      done
    done
    # then the same three sessions with PATHS_LEVEL=flat in sta

A session took about 25 s for the slice, 35 s for the top and 90 s for the
flat hierarchy. Every slack that our sessions and the sign-off reports both
give agreed to 0.1 ps.

Slice
-----

Sign-off's reports are ``build/signoff/eca_slice/timing/func/SS/setup.rpt``
and ``timing/{func,shift}/FF/hold.rpt`` of signoff-slice-1.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
     - Depth (logic)
     - Cells that dominate
     - Place
   * - Setup 1, func SS
     - +90.7 ps
     - ``scan_in[16]`` to ``u_control.done_entry[2]`` (SI)
     - 4 (0)
     - input BUFx2 52.7 ps, three hold buffers 127.8 ps
     - pin on the west edge at y 71.3, beside the west SRAM column. The input
       buffer is at (5.6, 98.2) in the north strip above the column, and the
       hold buffers and flop are at (43.3, 73.0), just east of it
   * - Setup 2, func SS
     - +97.9 ps
     - ``scan_in[20]`` to ``u_control.done_tag[6]`` (SI)
     - 5 (0)
     - four hold buffers 153.1 ps
     - north strip, west end (1.3 to 2.9, 98.7 to 102.5)
   * - Setup 3, func SS
     - +103.0 ps
     - ``u_sector_intake.input_data[100]`` to ``u_aligner.u_crc.state[8]`` (D)
     - 10 (9)
     - three FAx1 sum outputs 275.4 ps, XNOR2 and XOR2 144.0 ps, a BUFx4
       repair buffer 76.7 ps
     - launched in the south strip at (113.9, 1.2), through (86.2, 16.9)
       between the columns, captured at (80.7, 8.2) in the south strip
   * - Hold, func FF and shift FF
     - +9.3 ps
     - ``u_aligner.write_data[111]`` to ``g_bank[1].u_new_bank.u_high.u_macro``
       (``wd_in[47]``)
     - 1 (0)
     - INVx3 repair buffer 13.5 ps and 18.5 ps of wire
     - flop at (117.9, 6.9) in the south strip, SRAM pin at (115.1, 86.7) on
       the upper new-bank macro of the east column

The two worst setup paths are scan ports in the functional mode. The SDC
times ``scan_in`` with 650 ps of input delay in both modes, and the hold
repair put three or four buffers on each scan input, because the same ports
have a minimum input delay of 0 at FF. At SS those buffers take 128 to
153 ps, so they set the slice's +90.7 ps. They are not a functional path,
because ``scan_en`` is held at 0 in this mode::

    Startpoint: scan_in[16] (input port clocked by clk)
         1    8.1083    0.0527    0.0526    0.9192 v input3307/Y (BUFx2_ASAP7_75t_R)
         1    0.7884    0.0163    0.0620    0.9812 v hold5154/Y (BUFx4_ASAP7_75t_R)
         1    0.7509    0.0154    0.0415    1.0227 v hold5679/Y (BUFx4_ASAP7_75t_R)
         1    0.6607    0.0110    0.0303    1.0529 v hold6279/Y (BUFx2_ASAP7_75t_R)
                                            0.0907   slack (MET)

The first functional path is the CRC update of the sector aligner. The XOR
tree of the next state is mapped onto three full adders' sum outputs, and
the launching intake flop in the south strip is clocked 50.7 ps after the
capturing CRC flop (234.2 against 183.5 ps), which the period pays for::

    0.0412    0.0022    0.2342 ^ u_sector_intake.input_data[100]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
         1    1.6117    0.0824    0.0980    0.7886 v _37227_/SN (FAx1_ASAP7_75t_R)
         1    1.8171    0.0941    0.1179    0.9065 v _37228_/SN (FAx1_ASAP7_75t_R)
         1    0.6034    0.0502    0.0606    0.9671 v _37276_/SN (FAx1_ASAP7_75t_L)
    0.0343    0.0035    1.1835 ^ u_aligner.u_crc.state[8]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
                                            0.1030   slack (MET)

Live readies in the output stage
--------------------------------

``chk_ready`` and ``pdl_ready`` are registered at the port, and only the
output register's refill uses them live. Refill drives the enables of the
output stage's three clock gates and the chunk valid flop. The table is our
func SS session, and the lanes gate's slack is also in sign-off's
``setup.rpt``.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Worst input
     - Slack at SS
     - Depth (logic)
   * - ``u_output.u_lanes_gate`` enable (ICGx8DC, at (63.8, 91.9))
     - ``pdl_ready``
     - +103.2 ps
     - 4 (3)
   * - ``u_output.u_chunk_gate`` enable (at (67.2, 43.1))
     - ``chk_ready``
     - +156.3 ps
     - 3 (2)
   * - ``u_output.chk_valid_q`` (D)
     - ``chk_ready``
     - +207.4 ps
     - 5 (2)
   * - ``u_output.u_flags_gate`` enable (at (64.0, 41.7))
     - ``pdl_ready``
     - +247.4 ps
     - 3 (2)
   * - ``u_output.chk_ready_q`` and ``pdl_ready_q`` (D)
     - each its own port
     - +262.2 and +265.0 ps
     - 4 (0)

The ready pins and their input buffers are in the north strip at y 104. The
refill logic (OA332x2, then two AO21x2) was placed in the middle of the
slice at y 41 to 42, beside the flags and chunk gates, and the lanes gate
back at y 91.9, beside the 512 lane flops. The path therefore runs 62 um
south and 50 um north. The lanes gate is also clocked early, at 86.0 ps
against the 207.5 ps mean register arrival from which the port budget is
counted, and its setup time is 56.0 ps::

                                207.5175  707.5175 v input external delay
         2    8.3825   40.0577   40.4645  749.4964 v input3298/Y (BUFx3_ASAP7_75t_R)
         4    2.5867   29.7265   60.7776  818.0488 v _23770_/Y (OA332x2_ASAP7_75t_L)
         1    7.0384   36.6857   35.9661  891.1416 v _23802_/Y (AO21x2_ASAP7_75t_SL)
                                 86.0478 1086.0477   clock network delay (propagated)
                                -55.9926 1000.0552   library setup time
                                          103.1825   slack (MET)

Top
---

Sign-off's reports are ``build/signoff/eca_top/timing/func/SS/setup.rpt``
and ``timing/{func,shift}/FF/hold.rpt`` of signoff-top-2. The slices are
timed there by their SS and FF timing views.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
     - Depth (logic)
     - Cells that dominate
     - Place
   * - Setup 1, func SS
     - +30.2 ps
     - ``u_tracker.g_entry[7].u_entry.held`` to ``u_tracker.entries_in_use[4]``
     - 14 (11)
     - seven arcs through six FAx1 cells, 545.1 ps
     - west column at x 31 to 37, y 91 to 103, east of the lower
       deferred-queue SRAM
   * - Setup 2, func SS
     - +32.5 ps
     - ``pdl_ready[1]`` to ``u_slice1/pdl_ready``
     - 1 (0)
     - crossing buffer ``cross2729`` (BUFx12f, SLVT) 21.1 ps and 14.3 ps of M7
       wire
     - buffer at (265.5, 248.8) in the north port strip, 126 um of M7 over
       ``u_slice3`` to the slice pin at (265.3, 122.5)
   * - Setup 3, func SS
     - +34.4 ps
     - ``pdl_ready[0]`` to ``u_slice0/pdl_ready``
     - 1 (0)
     - crossing buffer ``cross909`` 21.6 ps and 12.8 ps of wire
     - buffer at (123.8, 248.8), over ``u_slice2`` to (123.6, 122.5)
   * - Hold, func FF and shift FF
     - +9.9 ps
     - ``u_issue_queue0.g_entry[2].word[57]`` to
       ``u_completion_queue0.held_tag[7]`` (SI)
     - 0
     - none, QN drives SI directly
     - west column at (44.8, 80.9)

The top's worst path counts the live entries of the tracker into
``entries_in_use``, a 32-input population count that synthesis built from
full adders::

    0.0327    0.0007    0.3615 ^ u_tracker.g_entry[7].u_entry.held$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         1    1.4637    0.0766    0.1102    0.6833 v _26735_/SN (FAx1_ASAP7_75t_R)
         2    1.8156    0.0934    0.1193    1.0841 v _26745_/SN (FAx1_ASAP7_75t_R)
                        0.0203    0.0000    1.2534 v u_tracker.entries_in_use[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                            0.0302   slack (MET)

The next four paths are the live readies of the south slices, which cross
the north row. The slice view's setup time at ``pdl_ready`` is 179.6 ps,
which holds the slice's own path to the lanes gate. The north slices' readies
have no crossing and keep +60.1 to +60.5 ps::

                                  0.5000    0.8609 v input external delay
         1   16.6953    0.0151    0.0211    0.8873 v cross2729/Y (BUFx12f_ASAP7_75t_SL)
                        0.0463    0.0143    0.9016 v u_slice1/pdl_ready (eca_slice)
                                 -0.1796    0.9340   library setup time
                                            0.0325   slack (MET)

Flat hierarchy
--------------

The flat check's reports are ``build/checks/flat_timing/func/SS/setup.rpt``
and ``{func,shift}/FF/hold.rpt``, from ``make flat-timing`` on the layouts of
signoff-top-2 with both levels' sign-off extraction.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Path
     - Depth (logic)
     - Place
   * - Setup 1, func SS
     - +30.2 ps
     - the top's tracker count, as above
     - 14 (11)
     - west column
   * - Setup 2, func SS
     - +36.0 ps
     - ``pdl_ready[1]`` to ``u_slice1/u_output.u_lanes_gate`` enable
     - 5 (3)
     - crossing buffer in the north port strip (21.1 ps), the slice's input
       buffer at (264.9, 121.4) driving 62 um south (51.6 ps), refill logic at
       (262.3, 59.5) (134.1 ps), lanes gate at (262.6, 109.2)
   * - Setup 3, func SS
     - +37.4 ps
     - the tracker count into ``entries_in_use[3]``
     - 14 (11)
     - west column
   * - Hold, func FF and shift FF
     - +9.3 ps
     - the slice's SRAM write data path, in each of the four slices
     - 1 (0)
     - south strip to the upper east new-bank macro of each slice

The flat ready path keeps 3.5 ps more than the top's boundary path to the
same slice, so the slice view is slightly pessimistic there. The pair of
south-slice ``pdl_ready`` paths (+36.0 and +37.9 ps) and the tracker count
are the only flat paths under +40 ps.

What limits setup
-----------------

* Top, +30.2 ps. The tracker's population count sets it, through seven
  full-adder arcs in the west column. The count is a status value that
  only the AHB snapshot reads through its handshake, so one more cycle of
  latency would not be seen. We would try next an up and down count of the
  entries in use, or a register on the 32 live flags ahead of the adder tree.
  The RTL is frozen at 7c307ef, so either would go in as an ECO. The crossing
  readies at +32.5 to +35.8 ps would then set the limit.
* Crossing readies. They already have the fastest buffer that the floorplan
  allows at the near end. The margin left is inside the slice, where the
  refill logic sits 50 to 60 um away from both the ready pins and the lanes
  gate, and the lanes gate captures on an early clock. A placement region
  that keeps the output stage's control logic beside the north strip would
  remove the two long wires. That needs a new slice layout and sign-off.
* Slice, +90.7 ps. The functional-mode timing of ``scan_in`` into the first
  scan flops sets it, with hold buffers on a path that carries no data in
  that mode. Without those, the limit is the CRC update (+103.0 ps) and the
  lanes gate enable (+103.2 ps). For the CRC we would try a later clock leaf
  for the CRC state flops, which are captured 50.7 ps before the intake flops
  launch, and an XOR mapping without full adders.

What sets hold
--------------

Hold uncertainty is 8 ps, and the worst hold slack at FF is the same in both
modes at each level, because the SI and D checks of the scan flops are timed
in both.

* Slice and flat, +9.3 ps: an SRAM input. The aligner's write data flop in
  the south strip drives the data pin of the upper east new-bank macro,
  80 um away, through one inverter. The SRAM is clocked 18.0 ps after the flop
  and its hold time is the typical view's flat 50 ps, so this slack is an
  estimate. From sign-off's ``func/FF/hold.rpt``::

      0.0199    0.0009    0.1169 ^ u_aligner.write_data[111]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
           3   19.1798    0.0424    0.0137    0.1734 v rebuffer526/Y (INVx3_ASAP7_75t_R)
                          0.0532    0.0185    0.1919 v g_bank[1].u_new_bank.u_high.u_macro/wd_in[47] (fakeram_256x64)
                          0.0214    0.0041    0.1349 ^ g_bank[1].u_new_bank.u_high.u_macro/clk (fakeram_256x64)
                                    0.0500    0.1826   library hold time

* Slice, next: scan shift paths at +9.9 ps, from one skid entry of the output
  stage to the other (``g_skid[0].lanes[375]`` to ``g_skid[1].lanes[375]``,
  north strip at x 123) and from ``u_control.done_tag[7]`` to
  ``g_skid[1].lanes[7]`` (north strip at x 5). The closest port path is
  ``scan_in[6]`` to ``u_aligner.write_data[6]`` at +10.9 ps.
* Top, +9.9 ps: a scan shift path from the issue queue to the completion
  queue in the west column, where QN drives SI directly and the capturing
  flop is clocked 28.7 ps later. From sign-off's ``func/FF/hold.rpt``::

      0.0105    0.0005    0.1877 ^ u_issue_queue0.g_entry[2].word[57]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           2    1.2019    0.0159    0.0355    0.2232 v u_issue_queue0.g_entry[2].word[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                          0.0194    0.0015    0.2164 ^ u_completion_queue0.held_tag[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

  The closest port paths are scan inputs, ``scan_in[96]`` at +11.9 ps and
  the ``hclk`` chains' ``scan_in[113]`` and ``scan_in[112]`` at +12.3 and
  +12.8 ps. ``hresetn`` into its synchronizer keeps +12.4 ps in shift mode.

The slice's three worst port hold paths are all scan inputs. At the top the
first functional port path is ``dsc_data[2]`` at +19.5 ps.

Not run or not judged
---------------------

* Every path that ends on or starts at an SRAM rests on its typical-only
  timing view, derated by 10%, so those slacks are estimates.
* We ran func SS, func FF and shift FF at each level and flat. TT and shift
  SS were not run in our sessions. Sign-off's own shift SS setup slack is
  +8.54 ns at the slice and +8.46 ns at the top.
* The slices in the top rest on their timing views in sign-off. Only the
  flat check times them on their own cells.
* The layout's own SPEF gives less slack than sign-off's extraction. With
  ``PATHS_PARASITICS=flow`` at func SS, the slice's scan input path kept
  +88.0 ps (+90.7 ps with sign-off's extraction) and its CRC path +91.7 ps
  (+103.0 ps), and the top's tracker count +19.3 ps (+30.2 ps). We used
  sign-off's extraction throughout, as the sign-off command does, and the
  gap between the two extractions was not looked into.
