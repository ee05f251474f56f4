Release run of 1.3
==================

Run release-1.3 took a clean clone of 0ed7ed2 (empty ``build/``, empty HOME,
8 threads) through the release steps of release 1.3::

    make signoff-1.3 TOOL_THREADS=8 SIGNOFF_FLAGS=--record
    make handoff handoff-check TOOL_THREADS=8
    signoff run signoff/eca_top_eco2.toml --release --out build/release/eca_top_eco2

``make signoff-1.3`` builds every release to GDS, as ``make signoff`` does,
and then signs off release 1.3: the release 1.2 slice that its top reads
(the top's levels check needs the slice's run on the same GDS) and the
release 1.3 top, followed by the release's project checks. The whole chain
over releases 1.0 to 1.3 would take about 170 minutes, and with the changes
of this release still to be made in the session it was split by release
(``make signoff-1.0`` to ``signoff-1.3``, with ``make signoff`` still running
them all). The release run used ``signoff-1.3`` only. A CI run of the same
commit shared the machine for its first 19 minutes. Commits after 0ed7ed2
change documents and run records, and the place of one check in the chain
(a4f93c3, 40100af, below).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Layouts of releases 1.0 to 1.3 to GDS, stage reports, inventory
     - built
     - 7 min 31 s
   * - ``eca_slice_spares`` (release 1.2 slice)
     - SIGNOFF PASS, 29 checks, record unchanged
     - 17 min 56 s
   * - ``eca_top_eco2`` (release 1.3)
     - SIGNOFF PASS, 30 checks with frozen (base layers and V3 to M9),
       equiv, levels and goals; record row added
     - 36 min 33 s
   * - Project checks of release 1.3
     - 9 PASS; ``spare-margin`` FAIL (see below)
     - about 20 min (13 min of it the Verilator build of the refusal)
   * - ``make signoff-1.3`` in all
     - FAIL on ``spare-margin`` alone
     - 80 min 23 s
   * - ``signoff run --release``, ``eca_top_eco2``
     - SIGNOFF PASS, 31 checks with frozen, levels, goals and the record
     - 34 min 33 s
   * - ``make handoff handoff-check``
     - PASS: 68 views a level, the top's from the release 1.3 database and the slice's from release 1.2, manifests naming release 1.3, the runs ``eca_slice_spares`` and ``eca_top_eco2`` and the inventories (the top's with the used spares marked); the top abstract check and its refusal; read-back of both levels equal to sign-off (slice +90.565 ps setup, +9.296 ps hold; top +26.105 ps setup, +9.946 ps hold)
     - 7 min 2 s

``spare-margin`` failed because it cannot run in this target: it reads the
sign-off runs of both release 1.2 levels (their extracted SS parasitics),
and ``signoff-1.3`` runs only the release 1.2 slice's. It also lacked the
reach table among its prerequisites (``no file
build/spares/checks/reach_delay.txt``). Commits a4f93c3 and 40100af make it
build the table and move it to the checks of release 1.2, where both runs
exist. It was not run again in this clone, so its figures are those of the
working tree on the release 1.2 runs of the same DEFs (plan, section Margin
for a spare). Nothing of release 1.3 depends on it.

Releases 1.0 to 1.2 rebuilt unchanged: the final DEFs of all six layouts,
and release 1.0's and release 1.3's synthesized top netlists, are byte for
byte those of the working tree, whose release 1.0 to 1.2 DEFs were those
of run release-1.2. The renewed ``runs/signoff.csv`` keeps every earlier
row as it was, ``eca_slice_spares`` included, and adds the rows of
``eca_top_eco2``. The sign-off command was not run again on ``eca_slice``,
``eca_top``, ``eca_top_eco1`` and ``eca_top_spares`` in this run. Their
verdicts are those of run release-1.2 on the same DEFs.

Goals and frozen table of the release 1.3 top::

    goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
           nets_rerouted 26 (at most 26), setup_slack_ns 0.026105 (at least 0.0241),
           hold_slack_ns 0.009946 (at least 0.0079)
    frozen: ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes
            layer/V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
    equiv: 6308 of 6308 registers' next states proved equal to the synthesised netlist
    coverage: lines 100 % (935 of 935), branches 99.482 % (384 of 386)
    mutants: 30 of 30 caught, control 20 of 20 caught
    gatesim: every run passes from seed1, seed2, seed3 and ones on both netlists

The project checks of release 1.3::

    xcheck eca_top: 4 of 4 runs pass
    scan shift eca_top: 114 chains, lengths 199..357, all match
    Flat timing: PASS, worst setup 0.0261 ns (func SS), worst hold 0.0093 ns (func FF)
    NoC tracks: PASS, 1733 reserved tracks, 2837 free tracks used, 0 violations
    clock tree eca_top: PASS, 5708 register clock pins, insertion 337.3 to 351.4 ps, skew 14.1 ps
    changed masks: M2, V1, V2, M3
    FAIL masks outside the allowed list changed: GATE, ... (release 1.1 against 1.2, as it must)
    ERROR 334323 ns core cycle 334: write of ffffffff to STATUS (008) at reset answered OKAY (00 10), expected ERROR
    ERROR 73823 ns core cycle 73: ID reads 45434131, expected 45434132   (release 1.2's RTL, BENCH FAIL as it must)
    PASS spare reach: 6236 registers within 30 um of a whole cluster (worst 28.8 um), 72 within 60 um
    registers beyond their reach only because of the used clusters 0

The manifests name commit a4f93c3 (dirty with the renewed
``runs/signoff.csv``): the clone was brought to a4f93c3, whose only change
is the reach table as a prerequisite of ``spare-margin``, while the hand-off
ran.

After the release run, the sign-off command ran once more on the
configurations of releases 1.0 to 1.2 in the same clone, one after the
other, without ``--record``, so each record check compares against the
committed rows::

    SIGNOFF PASS eca_top_spares: 31 passed; not applicable: antenna, rebuilt, faults      29 min 38 s
    SIGNOFF PASS eca_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   15 min 55 s
    SIGNOFF PASS eca_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults     21 min 11 s
    SIGNOFF PASS eca_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults      30 min 43 s

With ``eca_slice_spares`` in the release run, every configuration of
releases 1.0 to 1.2 was signed off again on the rebuilt layouts, and every
record row matched.

What was not run
----------------

* ``make signoff`` as one target over all four releases, and the project
  checks of releases 1.0 to 1.2 on this clone (their layouts are byte for
  byte those of run release-1.2, where all 28 passed).
* The two uncovered branches are release 1.1's saturating arms, reached only
  by the project check on the RTL, as before.
