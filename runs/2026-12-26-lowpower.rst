Release 1.5: power recovery on the grade
========================================

Release 1.5 brings the 1.1 GHz grade under 75.0 mW a slice and 326.0 mW
for the block on the workload, with release 1.4's function, clock, bench,
outline and pins. We broke release 1.4's power down by class first, then
changed the RTL in a tree of its own (``rtl_1100lp``), laid both levels
out again (``make lp-layouts``) and judged each layout on the power of its
routed database on the workload (``signoff run --only power``).

Power check notes
-----------------

Every power figure here is sign-off's: the functional mode at TT, the
bench's ``test=workload`` run from 0 ns to its end (4,446.8 ns, 4,886
cycles of ``clk`` at 0.91 ns in the bench, the same run and length as
release 1.4's), the kit's SRAM Liberty view plus 4.4 mW a macro, and no
``to_ns``. The top's run gives its slice instances no power, and its
``levels`` check adds each slice with its own run's power::

    note: activity comes from a run without cell delays, so glitch power is left out
    note: activity is counted from 0 to 4446.82 ns of the run's 4446.82
    note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Starting point
--------------

Runs lp-base-slice and lp-base-top are sign-off's power of release 1.4's
configurations (``signoff run --only power`` of ``eca_slice_1100`` and
``eca_top_1100`` on the build of release 1.4, broken down by
``scripts/power_breakdown.py``, which is what ``make power-breakdown
POWER_CONFIG=...`` runs). They gave 78.58 mW for the slice and 28.84 mW for
the top's own cells and SRAMs, 343.17 mW in all, as release 1.4's
sign-off did. The plan, section Power recovery on the grade, gives the
table by class. The lines that decided the work::

    SRAM fixed share                    8  35.200  44.8
    SRAM clock pins                     8  23.648  30.1
    SRAM data pins and output nets      8   0.348   0.4
    g_bank[0].u_new_bank.u_high.u_macro          83.8  ...  100.0       2.956
    u_defer_queue.u_sram_high.u_macro   ce_in 0.0 %   ...   clk 100.0 % of free   2.956 mW

Each SRAM clock pin draws 2.956 mW on a free clock whatever the macro
does, and the slice SRAMs are enabled for 83.8% of the workload and the
deferred queue's for none of it. The SRAM data pins draw nothing that the
power analysis counts, so the write data that reaches a bank that is not
written costs only the wire (0.47 mW of switching on the write-data
drivers of a slice, both banks together).

Runs
----

lp-a
  ``rtl_1100lp`` with a clock gate in each SRAM wrapper (``eca_sram``),
  opened by the bank's registered port enable, and the deferred queue's
  gates opened by its occupancy register. The layout flow kept the gate
  that the RTL gives each SRAM in place of the SRAM's buffer, as the kit's
  ICGx2. The slice drew 75.23 mW: the SRAM clock pins fell by 3.84 mW, but
  the gate's 160 to 185 ps of slew at SS clocked the SRAMs 55 ps late and
  added 650 hold buffers (+0.40 mW)::

      28.4  182.4  116.5  261.2 ^ g_bank[0].u_new_bank.u_high.u_clock_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
      28.5   68.2   62.2  200.0 ^ sram_clock_buffer_0/Y (BUFx6f_ASAP7_75t_L)      (release 1.4)

lp-b
  The gate sized up to ICGx5 and fed two tree levels above the nearest
  leaf, one higher than the buffer it replaces, because it takes about
  30 ps longer. The SRAM clocks arrive at 215 to 248 ps at SS with 53 to
  66 ps of slew, the hold buffers are back at 1,882, and the slice draws
  74.69 mW. The routed ECO kept 10 ps of hold, which took ``scan_in[15]``
  from +2.7 to +10.3 ps. The top drew 22.26 mW of its own.

lp-x
  Power recovery (``repair_timing -recover_power``) on global routes of
  the slice, as a trial on a copy. The repair took its sizing back as
  worse in full timing, and the hold repair after it added 919 buffers,
  so the trial was stopped before its power run and not taken.

lp-y
  The kit's hold delay cells (HB1xp67 to HB4xp67), which the platform bars
  with the small logic cells, freed for the slice's repairs as a trial.
  The repair then swapped 606 output buffers, 313 input buffers and 103
  setup buffers to delay cells as well, so the trial was stopped before
  its power run and not taken.

lp-c
  The top's spare field with its west-column rows at 20 um in place of
  24. On lp-b's placement a crowded window had spread cluster c05 over
  8.6 um, and five registers lay up to 0.5 um beyond the 30 um reach
  (``make lp-spare-reach-1100``)::

      worst register u_core_regs.g_slice\[1\].conflicts\[28\]$_DFF_P_ at (29.943, 42.525) um, 30.456 um from cluster c05
      FAIL spare reach: 5 of 6308 registers beyond their reach of a whole cluster

  With 30 clusters (26 before) the worst register is 28.5 um from a whole
  cluster. The slice is lp-b's.

Steady state
------------

``make power-window`` adds up the energy of one chunk period of the steady
stream (261 cycles, 3,400 to 3,637.25 ns), from two power runs that end at
the window's edges. It is an analysis beside the workload's figure, and
sign-off measures the whole run::

    eca_slice_1100: 3400 to 3637.25 ns, power 80.84 mW, macros 60.29 mW, standard cells 20.54 mW
    eca_slice_1100lp: 3400 to 3637.25 ns, power 80.34 mW, macros 59.82 mW, standard cells 20.52 mW

In the steady state a bank is enabled in 256 of 261 cycles, so the gated
clocks save 0.5 mW there, against 3.9 mW over the workload. The workload's
saving comes from its first and last chunks, where the slices wait for
descriptors or have finished.

lp-signoff-1
------------

Both levels passed on commit ebd939d's layouts (working tree, with
``--record``)::

    SIGNOFF PASS eca_slice_1100lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    power_mw 74.689 (at most 75)
    SIGNOFF PASS eca_top_1100lp: 30 passed; not applicable: antenna, rebuilt, faults, record
    power_mw 321.01 (at most 326)
    eca_slice build/signoff/eca_slice_1100lp/report.json says PASS

The slice's one mutant survivor is the known one in the aligner's write
admission (``eca_sector_aligner.sv`` line 137). The grade's project checks
on these layouts: ``make lp-flat-timing-1100`` +12.4 ps and +10.3 ps (the
top from the flow's extraction here, +13.3 ps on sign-off's in run
release-1.5),
``lp-ir-sum-1100`` 2.513% and 2.443% of 3% (and its refusal at 1%),
``lp-supply-places-1100`` and its refusals, ``lp-scan-shift-1100``,
``lp-xcheck-1100``, ``lp-clock-trees-1100``, ``lp-check-noc-1100``,
``lp-spare-reach-1100``, ``lp-cell-counts-1100``, ``check-withdrawn`` and
``sram-gate-refuses`` passed. ``lp-check-floorplan-1100`` fails on the
start utilization alone (53.04%), as release 1.4's did.

lp-d: start utilization
-----------------------

The slice's synthesis at 909 ps gave 3,242.5 um2 of cells, 53.04% of the
placeable area against 52% +-1 point. Synthesis alone runs in a few
seconds, so the cause was looked for in trials of synthesis (not
committed; other seeds of the synthesis where named, figures in um2 of standard
cells):

.. list-table::
   :header-rows: 1

   * - Trial
     - Cell area
     - Start utilization
   * - ``rtl_1100lp`` as in lp-signoff-1, seeds 0 to 6
     - 3,242.5 to 3,254.6
     - 53.04 to 53.24%
   * - CRC state endpoints out of timing, seeds 0 to 3
     - 3,199.7 to 3,201.8
     - 52.34 to 52.37%
   * - CRC state endpoints at 960, 1,010 and 1,100 ps
     - 3,237.1 to 3,247.0; 3,233.2 to 3,245.7; 3,216.1 to 3,230.3
     - 52.95 to 53.11%; 52.89 to 53.09%; 52.61 to 52.84%
   * - Paths from the skid to the CRC state out of timing
     - 3,216.2 to 3,224.2
     - 52.61 to 52.74%
   * - Eight or sixteen copies of the skid select
     - 3,246.0 to 3,266.4
     - 53.10 to 53.43%
   * - Registered half-beat select (estimate's CRC paths +28 ps)
     - 3,240.9 to 3,260.8
     - 53.01 to 53.34%
   * - CRC over the write register's aligned beats
     - 3,045.0 to 3,049.6
     - 49.81 to 49.88%
   * - Half beats through the full-beat matrix, seeds 0 to 5
     - 3,162.9 to 3,165.3
     - 51.74 to 51.78%

The CRC's two matrices were the cost: synthesis fills whatever budget the
trees get and maps them with XOR2 and XNOR2 where full adders would do, so
shaving tens of picoseconds off the paths into them gave nothing back. The
CRC over the aligned beats would have fallen below the band, moved the
verdicts a cycle later and left the half beats, so it was not taken. The
last row was taken (commit ed50e62): the half-beat matrix is gone, a half
beat enters the full-beat matrix with the other half at zero, the preset of
a mid-beat start is wound back over the 64 leading zero bits, and the
trailer of a mid-beat end is stepped over the 64 trailing zero bits before
the compare. ``make crc-half-beats`` gave::

    crc_half_beats: 4000 compares, 1016 low matches, 981 trailer matches, 0 errors
    crc_half_beats: PASSED

and ``make crc-half-beats-refuses`` failed both faulty copies (preset one
bit short, trailer not complemented). The grade bench passed on the new
RTL before the layouts (``make bench-1100lp``). ``make
lp-check-floorplan-1100`` then passed::

    PASS floorplan utilization over the placeable area 51.7% is 52%

lp-signoff-2
------------

Both levels laid out again on commit ed50e62's RTL (``make lp-layouts``)
and signed off with ``--record`` in the working tree, whose rows were then
committed in 88f252d::

    SIGNOFF PASS eca_slice_1100lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=20810 ... power_mw=74.382 ... setup_slack_ns=0.035894 hold_slack_ns=0.010398 ...
    SIGNOFF PASS eca_top_1100lp: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... synth_cells=19007 ... power_mw=319.9 ... setup_slack_ns=0.02889 hold_slack_ns=0.007577 ...

Sign-off's compare of the final netlist with the RTL passed with a note
that it did not prove 67 of 15,647 compare points, the CRC's state and
trailer, and ran them in 64 random runs of 20,000 cycles instead::

    note: not a full proof: 67 of 15647 compare points rest on 20000 random cycles (u_aligner.u_crc.state[0], ...

``make lp-equiv-slice-synth`` proves the synthesized slice equivalent to
``rtl_1100lp`` without pairing its registers (5 s). Given release 1.4's
netlist by mistake on its first run, it found the two different at the SRAM
clock gates. The final netlist's compare rests on sign-off's random runs for
those 67 points.

The slice's one mutant survivor is still line 137 of the aligner. The
top's hold fell from +10.4 to +7.6 ps, still positive at FF, and its
``hclk`` tree came out 15 ps longer on the new layout.

The project checks of release 1.5 on these layouts, in the working tree:
``make lp-flat-timing-1100`` +13.3 ps and +10.0 ps, ``lp-ir-sum-1100``
2.701% and 2.604% of 3% (and its refusal), ``lp-check-floorplan-1100`` at
51.7%, ``lp-clock-trees-1100`` (skew 32.9 ps in the slice, 27.5 ps in the
top, 45 ps allowed), ``lp-spare-reach-1100`` (26.4 and 29.4 um),
``lp-cell-counts-1100``, ``lp-scan-shift-1100``, ``lp-xcheck-1100``,
``lp-check-noc-1100``, ``lp-supply-places-1100`` and its refusals,
``lp-grade-classes``, ``check-withdrawn``, ``release-unchanged``,
``crc-half-beats``, ``crc-half-beats-refuses`` and
``lp-equiv-slice-synth`` passed. ``sram-gate-refuses`` was left to the
release run, as its three bench builds take over half an hour.

Before and after
----------------

.. list-table:: Sign-off on the workload at TT, timing at SS and FF
   :header-rows: 1

   * - Figure
     - Release 1.4 (eca_slice_1100, eca_top_1100)
     - lp-signoff-1
     - Release 1.5 (lp-signoff-2)
   * - Slice power, SRAM clock pins, standard cells
     - 78.58, 23.65, 18.36 mW
     - 74.69, 19.82, 18.31 mW
     - 74.38, 19.82, 18.01 mW
   * - Slice clock tree, registers, hold buffers
     - 2.36, 7.76, 0.99 mW
     - 2.49, 7.76, 0.72 mW
     - 2.49, 7.85, 0.87 mW
   * - Slice logic
     - 6.61 mW
     - 
     - 6.15 mW
   * - Top's own power, SRAM clock pins, standard cells
     - 28.84, 5.91, 13.87 mW
     - 22.26, 0.00, 13.20 mW
     - 22.38, 0.00, 13.32 mW
   * - Block power (limit 326.0 mW)
     - 343.17 mW
     - 321.01 mW
     - 319.90 mW
   * - Slice over one steady chunk period
     - 80.84 mW
     - 80.34 mW
     - 80.01 mW
   * - Slice setup, hold
     - +34.8, +2.7 ps
     - +34.0, +10.3 ps
     - +35.9, +10.4 ps
   * - Top setup, hold
     - +14.5, +9.8 ps
     - +34.4, +10.4 ps
     - +28.9, +7.6 ps
   * - Flat timing, setup and hold
     - +15.1, +9.4 ps
     - +13.3, +10.3 ps (release-1.5)
     - +13.3 ps, +10.0 ps
   * - Mean ``clk`` arrival at the port registers, SS
     - slice 193.4, top 331.0 ps
     - slice 198.9, top 313.1 ps
     - slice 197.2, top 312.2 ps
   * - Placed cells and SLVT share
     - slice 26,756 (1.2%), top 31,690 (9.2%)
     - slice 26,770 (1.6%), top 29,984 (7.3%)
     - slice 26,285 (1.0%), top 29,913 (6.4%)
   * - Static drop, slice and top (``VDD``)
     - 0.584%, 2.067%
     - 0.548%, 1.965%
     - 0.744%, 1.957%
   * - Slice start utilization
     - 53.0%
     - 53.0%
     - 51.7%

The top's own hold buffers fell from 1.15 to 0.46 mW and its port buffers
rose from 1.06 to 1.36 mW on the new placement. The slice's hold buffers
fell from 0.99 to 0.72 mW, because its SRAM inputs need fewer of them with
the gates fed higher in the tree.

Not run in this record: the clean-clone run, which is recorded in "Release
run of 1.5".
