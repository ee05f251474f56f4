Release run of 1.0
==================

Run release-1 took a clean clone of f82dc81 (empty ``build/``, empty HOME, 8
threads) through three steps::

    make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record
    make handoff handoff-check TOOL_THREADS=8
    signoff run signoff/eca_slice.toml --release --out build/release/eca_slice
    signoff run signoff/eca_top.toml --release --out build/release/eca_top

The sign-off command will not record and apply the release bars in one run,
so ``make signoff`` recorded the figures, and each level then ran again with
the release bars, which compare every figure with that record. The slice's
release run started once the slice's record run had ended, beside the rest
of ``make signoff``, and the top's release run beside ``make handoff``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time from start
   * - ``make signoff``, ``eca_slice``
     - SIGNOFF PASS, 28 checks, record written
     -
   * - ``make signoff``, ``eca_top``
     - SIGNOFF PASS, 29 checks with levels and goals, record written
     -
   * - ``make signoff``, project checks
     - all 14 PASS
     - 51 min 31 s for the whole target
   * - ``signoff run --release``, ``eca_slice``
     - SIGNOFF PASS, 29 checks with the record
     - 38 min 4 s (started after the slice's record run)
   * - ``signoff run --release``, ``eca_top``
     - SIGNOFF PASS, 30 checks with levels, goals and the record
     - 74 min 42 s (23 min 11 s after ``make signoff``)
   * - ``make handoff handoff-check``
     - PASS: 67 views a level with their manifest (commit f82dc81, not dirty); the top abstract check and its refusal; read-back func SS setup +30.183 ps, func FF hold +9.947 ps, shift FF hold +9.947 ps, each equal to sign-off
     - 57 min 10 s (5 min 39 s after ``make signoff``)

The project checks were: withdrawn shape, floorplan, four-state reset at
both levels, scan shift at both levels, flat timing and its refusal, the
NoC tracks and their refusal, and the clock trees and their refusal::

    clock tree eca_slice: PASS, 4786 register clock pins, insertion 171.4 to 211.2 ps (mean 182.0), skew 39.8 ps (at most 50)
    clock tree eca_top: PASS, 5708 register clock pins, insertion 337.3 to 351.1 ps (mean 344.3), skew 13.8 ps (at most 50)
    Flat timing: PASS, worst setup 0.0302 ns (func SS), worst hold 0.0093 ns (func FF)
    NoC tracks: PASS, 1733 reserved tracks, 2836 free tracks used, 0 violations, 29192 of 29192 power stacks on free tracks
    check_withdrawn: PASS, 186 files, none names a withdrawn shape (256x128)
    scan shift eca_slice: 24 chains, lengths 199..200, all match
    scan shift eca_top: 114 chains, lengths 199..357, all match

Figures and goals
-----------------

.. code-block:: text

   eca_slice: bench_chunk_cycles=261 bench_sector_latency=8 synth_cells=21013 die_area_um2=13999
              setup_slack_ns=0.090678 hold_slack_ns=0.009295 power_mw=71.682
   eca_top:   bench_chunk_cycles=261 bench_sector_latency=8 synth_cells=18845 die_area_um2=83194
              setup_slack_ns=0.030183 hold_slack_ns=0.009947 power_mw=312.45

Every goal of the locked limits passed: the die areas (at most 14,000 and
83,200 um2) and, at both levels, the chunk period (at most 264 cycles) and
the sector-to-delta latency (at most 10 cycles). IR drop was 0.670% and
0.687% in the slice, 1.886% and 1.866% at the top.

The renewed ``runs/signoff.csv`` is byte for byte the committed one, so the
record is unchanged. Both final DEFs are byte for byte those of
signoff-slice-1 and signoff-top-2, since the flow repeats exactly at a fixed
thread count and the ECO stage passed both layouts through unchanged::

    eca_slice  ECO: no miss at SS or FF in either mode, database unchanged
    eca_top    ECO: no miss at SS or FF in either mode, database unchanged

The bench of this run holds the four tests added since signoff-top-2
(``pacing``, ``sector_retry``, ``done_credit`` and ``ahb_alone``, each after an
older test in the same run). Both levels' mutant draws gave what they gave
before: 30 of 30 and 20 of 20 at the top, 29 of 30 and 20 of 20 in the
slice, where the line-137 mutant of the sector aligner survives (run table,
Surviving mutants).

Notes of the runs
-----------------

The notes of these runs are those listed by check in "Sign-off notes and
cell counts", with the same figures: the SRAM's typical-only view in slack,
power and IR drop, one set of RC rules for both corners, no fanout limit,
DRC on sampled windows (36 of 154 and 177 of 884) with stock-rule markers
not judged, LVS traced to pins without a device extraction, no antenna
rules, equivalence with ``scan_en`` at 0 and without ``scan_out``, random
cycles behind 68 and 5 compare points, crossings by structure with shift
mode not searched, glitch power left out, static IR drop with ideal supplies,
and the slice benched through the top. The excerpts ``eca_slice-signoff.txt``
and ``eca_top-signoff.txt`` beside this record are the printed output of the
two release runs, notes included.

What was not run
----------------

- ``make model`` (the Murphi models) is outside ``make signoff`` and did not
  run here.
- The hand-off netlists were not put through LVS, and only the top's views
  were read back.
- The DRC deck ran on its default draw of windows only.
