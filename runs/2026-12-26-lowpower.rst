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

Before and after
----------------

.. list-table:: Sign-off on the workload at TT, timing at SS and FF
   :header-rows: 1

   * - Figure
     - Release 1.4 (eca_slice_1100, eca_top_1100)
     - Release 1.5 (lp-signoff-1)
   * - Slice power, SRAM clock pins, standard cells
     - 78.58, 23.65, 18.36 mW
     - 74.69, 19.82, 18.31 mW
   * - Slice clock tree, registers, hold buffers
     - 2.36, 7.76, 0.99 mW
     - 2.49, 7.76, 0.72 mW
   * - Top's own power, SRAM clock pins, standard cells
     - 28.84, 5.91, 13.87 mW
     - 22.26, 0.00, 13.20 mW
   * - Block power (limit 326.0 mW)
     - 343.17 mW
     - 321.01 mW
   * - Slice over one steady chunk period
     - 80.84 mW
     - 80.34 mW
   * - Slice setup, hold
     - +34.8, +2.7 ps
     - +34.0, +10.3 ps
   * - Top setup, hold
     - +14.5, +9.8 ps
     - +34.4, +10.4 ps
   * - Flat timing, setup and hold
     - +15.1, +9.4 ps
     - +13.3, +10.3 ps (release-1.5)
   * - Mean ``clk`` arrival at the port registers, SS
     - slice 193.4, top 331.0 ps
     - slice 198.9, top 313.1 ps
   * - Placed cells and SLVT share
     - slice 26,756 (1.2%), top 31,690 (9.2%)
     - slice 26,770 (1.6%), top 29,984 (7.3%)
   * - Static drop, slice and top (``VDD``)
     - 0.584%, 2.067%
     - 0.548%, 1.965%
   * - Slice start utilization
     - 53.0%
     - 53.0%

The top's own hold buffers fell from 1.15 to 0.46 mW and its port buffers
rose from 1.06 to 1.36 mW on the new placement. The slice's hold buffers
fell from 0.99 to 0.72 mW, because its SRAM inputs need fewer of them with
the gates fed higher in the tree.

Not run in this record: the clean-clone run, which is recorded in "Release
run of 1.5".
