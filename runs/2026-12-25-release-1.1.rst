Release run of 1.1
==================

Run release-1.1 took a clean clone of d614aee (empty ``build/``, empty HOME,
8 threads) through the same steps as release-1, with the ECO'd top added::

    make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record
    make handoff handoff-check TOOL_THREADS=8
    signoff run signoff/eca_slice.toml --release --out build/release/eca_slice
    signoff run signoff/eca_top.toml --release --out build/release/eca_top
    signoff run signoff/eca_top_eco1.toml --release --out build/release/eca_top_eco1

``make signoff`` rebuilt release 1.0 at both levels, applied ECO 1 to the
released top, and ran the sign-off command on the slice, the released top
and the ECO'd top, then the project's checks on both tops. The slice's
release run started once its record run had ended, and the two top release
runs and the hand-off beside each other after ``make signoff``. Commits after
d614aee change documents and the run record only.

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
   * - ``make signoff``, ``eca_top`` (release 1.0)
     - SIGNOFF PASS, 29 checks, record written
     -
   * - ``make signoff``, ``eca_top_eco1`` (release 1.1)
     - SIGNOFF PASS, 30 checks with frozen, levels and goals, record written
     -
   * - ``make signoff``, project checks
     - all 21 PASS
     - 88 min 26 s for the whole target
   * - ``signoff run --release``, ``eca_slice``
     - SIGNOFF PASS, 29 checks with the record
     - 33 min 56 s
   * - ``signoff run --release``, ``eca_top``
     - SIGNOFF PASS, 30 checks with levels, goals and the record
     - 114 min 7 s
   * - ``signoff run --release``, ``eca_top_eco1``
     - SIGNOFF PASS, 31 checks with frozen, levels, goals and the record
     - 120 min 2 s
   * - ``make handoff handoff-check``
     - PASS: 67 views a level, the top's from the ECO'd database, manifests
       naming release 1.1 and the run ``eca_top_eco1``; the top abstract
       check and its refusal; read-back func SS setup +26.105 ps, func FF and
       shift FF hold +9.947 ps, each equal to sign-off
     - 95 min 35 s

Release 1.0 rebuilt unchanged. The renewed ``runs/signoff.csv`` keeps the
rows of ``eca_slice`` and ``eca_top`` byte for byte and adds the 15 rows of
``eca_top_eco1``. The final DEFs of the slice, the released top and the
ECO'd top are byte for byte those built in the working tree (runs
signoff-slice-1, signoff-top-2 and eco1-d).

The project checks were those of release-1 (withdrawn shape, floorplan,
four-state reset, scan shift, flat timing, NoC tracks and clock trees, with
their refusals) and seven on the ECO'd top::

    xcheck eca_top: 4 of 4 runs pass                       (patched RTL)
    scan shift eca_top: 114 chains, lengths 199..357, all match   (ECO'd final netlist)
    Flat timing: PASS, worst setup 0.0261 ns (func SS), worst hold 0.0093 ns (func FF)
    NoC tracks: PASS, 1733 reserved tracks, 2837 free tracks used, 0 violations
    clock tree eca_top: PASS, 5708 register clock pins, insertion 337.3 to 351.4 ps (mean 344.4), skew 14.1 ps (at most 50)
    saturation +seed=1: BENCH PASS
    saturation +seed=7: BENCH PASS
    saturation on release 1.0's RTL: BENCH FAIL (as it must)

Figures of the ECO'd top
------------------------

.. code-block:: text

   eca_top_eco1: bench_chunk_cycles=261 bench_sector_latency=8 synth_cells=18920 die_area_um2=83194
                 setup_slack_ns=0.026105 hold_slack_ns=0.009947 power_mw=312.46
   frozen: ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
           cells_added 393, cells_removed 0, cells_resized 64, cells_moved 0, nets_rerouted 1038
   goals:  cells_added 393 (at most 400), nets_rerouted 1038 (at most 1100),
           setup_slack_ns 0.026105 (at least 0.0252), hold_slack_ns 0.009947 (at least 0.0049)
   mutants 30 of 30 and 20 of 20, coverage lines 100% (935 of 935), branches 99.48% (384 of 386)

The sign-off command counts no removed cell: the 402 decaps and 113 fillers
that the new cells cover are physical cells, which its placement comparison
leaves out. The two branches that the bench misses are the saturating arms
of ``eca_core_regs.sv`` lines 121 and 122, which only the saturation test
(a project check, not a sign-off bench) reaches. The excerpt
``eca_top_eco1-signoff.txt`` beside this record is the printed output of
the ECO'd top's release run, notes included. Its notes are those of the
released top.

What was not run
----------------

- ``make model`` is outside ``make signoff`` and did not run here.
- The hand-off netlists were not put through LVS, and only the top's views
  were read back.
- No mutant of the saturating lines was drawn, and none could be caught by
  the sign-off benches (run record "ECO 1: saturating error counters on the
  released top").
