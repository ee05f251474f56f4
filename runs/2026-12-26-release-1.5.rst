Release run of 1.5
==================

Run release-1.5b took a clean clone of 88f252d (empty ``build/``, empty
HOME, 8 threads) through the release steps of the grade's low-power
revision::

    make signoff-1.5 TOOL_THREADS=8 SIGNOFF_FLAGS=--release
    make lp-handoff TOOL_THREADS=8

It is the run of the release commit, with the sector CRC that brought the
slice's start utilization into its band (run record "Release 1.5: power
recovery on the grade", run lp-d). The record rows were written by run
lp-signoff-2 and committed in 88f252d, so the release bars compare the run
with them and the run writes none. The clone stayed clean, and the
hand-off manifests name 88f252d itself. A CI run of 88f252d shared the
machine for its first 18 minutes. Commits after 88f252d add documents
only. The first release run, release-1.5 on ebd939d, is kept below.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Layouts of releases 1.0 to 1.4 and of the revision, to GDS
     - built
     - about 18 min
   * - ``eca_slice_1100lp``, release bars
     - SIGNOFF PASS, 30 checks with frozen, goals (74.382 mW of 75.0) and
       the record
     - 33 min
   * - ``eca_top_1100lp``, release bars
     - SIGNOFF PASS, 31 checks with frozen, levels, goals (319.90 mW of
       326.0) and the record
     - 35 min
   * - Project checks of release 1.5
     - 19 of 19 PASS
     - 50 min, 42 of them the three faulty banks' bench builds
   * - ``make signoff-1.5`` in all
     - exit 0, the clone still clean
     - 136 min 10 s
   * - ``make lp-handoff``
     - PASS: 68 views a level, manifests naming release 1.5, commit
       88f252d (not dirty) and the runs ``eca_slice_1100lp`` and
       ``eca_top_1100lp``; the top abstract check and its refusal;
       read-back of both levels equal to sign-off (slice +35.894 ps setup,
       +10.398 ps hold; top +28.890 ps setup, +7.577 ps hold)
     - 7 min 53 s

Every figure of both levels equals run lp-signoff-2's, so the record check
passed at 18 of 18 items at each level. The full check lines of both runs
are in ``runs/eca_slice_1100lp-signoff.txt`` and
``runs/eca_top_1100lp-signoff.txt``. From the run's log::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=20810 ... power_mw=74.382 period_ns=0.909 setup_slack_ns=0.035894 hold_slack_ns=0.010398
    SIGNOFF PASS eca_slice_1100lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=19007 ... power_mw=319.9 period_ns=0.909 setup_slack_ns=0.02889 hold_slack_ns=0.007577
    SIGNOFF PASS eca_top_1100lp: 31 passed; not applicable: antenna, rebuilt, faults

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``release-unchanged``
     - PASS: the sixteen synthesized netlists and final DEFs of releases 1.0
       to 1.4 equal the listed checksums
   * - ``lp-grade-classes``
     - no failing endpoint; worst setup slice +38.7 ps (scan port), top
       +30.0 ps (top-slice crossing), hold +10.4 and +7.3 ps
   * - ``lp-supply-places-1100`` and its refusals
     - PASS: 2 supply pins with 38 shapes (slice) and 122 shapes and 4
       slice places (top), no difference; the moved strap and slice refused
   * - ``lp-flat-timing-1100``
     - PASS: setup +13.3 ps (func SS), hold +10.0 ps (func FF), both levels
       on sign-off's extraction
   * - ``lp-scan-shift-1100``
     - PASS: 24 slice chains of 199 to 200, 114 top chains of 199 to 357,
       all match
   * - ``lp-xcheck-1100``
     - PASS: 4 of 4 runs at each level
   * - ``lp-clock-trees-1100``
     - PASS: slice 172.3 to 205.3 ps, skew 32.9 ps; top 309.6 to 337.1 ps,
       skew 27.5 ps (at most 45 ps)
   * - ``lp-check-noc-1100``
     - PASS: 1,733 reserved tracks, 0 violations
   * - ``lp-check-floorplan-1100``
     - PASS: every item, the start utilization at 51.7% against 52% and
       one point
   * - ``lp-spare-reach-1100``
     - PASS: slice worst 26.4 um, top worst 29.4 um, 72 far registers
       within 60 um
   * - ``lp-cell-counts-1100``
     - PASS: SLVT 1.0% of 26,285 (slice), 6.4% of 29,913 (top)
   * - ``check-withdrawn``
     - PASS
   * - ``lp-ir-sum-1100`` and its refusal
     - PASS: 2.701% on ``VDD``, 2.604% on ``VSS`` against 3%; refused at 1%
   * - ``sram-gate-refuses``
     - PASS: each of the three faulty banks trips its assertion (lost edge,
       free clock, dropped held read)
   * - ``crc-half-beats`` and its refusal
     - PASS: 4,000 compares against release 1.4's CRC and a serial CRC-32C,
       0 errors; both faulty copies fail
   * - ``lp-equiv-slice-synth``
     - PASS: the synthesized slice equals ``rtl_1100lp`` without pairing its
       registers

The slice's clock skew grew from 22.5 ps (run release-1.5) to 32.9 ps on
the new placement, within the 45 ps allowed.

Not run
-------

* The sign-off of the configurations of releases 1.0 to 1.4 was not run
  again. Their netlists and final DEFs are byte for byte those of run
  release-1.4 (``release-unchanged``).
* ``make power-window`` and the power breakdown were run on the working
  tree only (run record "Release 1.5: power recovery on the grade").
* Sign-off's compare of the final slice netlist with the RTL leaves the
  sector CRC's 67 state and trailer points to random runs. The project's
  own proof covers the synthesized netlist, not the final one.

First run, on ebd939d
---------------------

Run release-1.5 took a clean clone of ebd939d (empty ``build/``, empty HOME,
8 threads) through the release steps of the grade's low-power revision::

    make signoff-1.5 TOOL_THREADS=8 SIGNOFF_FLAGS=--release
    make lp-handoff TOOL_THREADS=8

``make signoff-1.5`` builds releases 1.0 to 1.4 to GDS as ``make signoff``
does, lays the revision out, signs off both of its levels with the release
bars and runs its project checks, the first of which holds releases 1.0 to
1.4 to their released netlists and DEFs. The record rows of both levels
were written by run lp-signoff-1 and committed in ebd939d before this run,
so the release bars compare the run with them and the run writes none. The
clone therefore stayed clean, and the hand-off manifests name ebd939d
itself. Release 1.4's manifests named ``feb05ce-dirty``, because its run
wrote the record rows into the clone before it built the views. A CI run of
58906d0 shared the machine for its first 19 minutes. Commits after ebd939d
add documents only.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Layouts of releases 1.0 to 1.4 and of the revision, to GDS
     - built
     - about 18 min
   * - ``eca_slice_1100lp``, release bars
     - SIGNOFF PASS, 30 checks with frozen, goals (74.689 mW of 75.0) and
       the record
     - 39 min
   * - ``eca_top_1100lp``, release bars
     - SIGNOFF PASS, 31 checks with frozen, levels, goals (321.01 mW of
       326.0) and the record
     - 34 min
   * - Project checks of release 1.5
     - 15 PASS; ``lp-check-floorplan-1100`` FAIL on the start utilization
       alone
     - 42 min, 35 of them the three faulty banks' bench builds
   * - ``make signoff-1.5`` in all
     - FAIL on ``lp-check-floorplan-1100`` alone, the clone still clean
     - 133 min 24 s
   * - ``make lp-handoff``
     - PASS: 68 views a level from the revision's databases with the grade's
       constraints, manifests naming release 1.5, commit ebd939d (not
       dirty), the runs ``eca_slice_1100lp`` and ``eca_top_1100lp`` and both
       inventories; the top abstract check and its refusal; read-back of
       both levels equal to sign-off (slice +34.013 ps setup, +10.330 ps
       hold; top +34.362 ps setup, +10.435 ps hold)
     - 5 min 56 s

Every figure of both levels equals run lp-signoff-1's (slice setup
+34.013 ps, hold +10.330 ps; top setup +34.362 ps, hold +10.435 ps), so the
record check passed at 18 of 18 items at each level. From the run's log::

    PASS  frozen       4 of 4 items passed, 97 s
    PASS  slack        36 of 36 items passed, 126 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=321.01 period_ns=0.909 setup_slack_ns=0.034362 hold_slack_ns=0.010435
    SIGNOFF PASS eca_top_1100lp: 31 passed; not applicable: antenna, rebuilt, faults


Project checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``release-unchanged``
     - PASS: the sixteen synthesized netlists and final DEFs of releases 1.0
       to 1.4 equal the listed checksums
   * - ``lp-grade-classes``
     - no failing endpoint; worst setup slice +33.8 ps (scan port), top
       +33.7 ps (port to register), top-slice crossings +38.2 ps, hold +10.3
       and +10.4 ps
   * - ``lp-supply-places-1100`` and its refusals
     - PASS: 2 supply pins with 38 shapes (slice) and 122 shapes and 4
       slice places (top), no difference; the moved strap and slice refused
   * - ``lp-flat-timing-1100``
     - PASS: setup +13.3 ps (func SS), hold +10.3 ps (func FF), both levels
       on sign-off's extraction
   * - ``lp-scan-shift-1100``
     - PASS: 24 slice chains of 199 to 200, 114 top chains of 199 to 357,
       all match
   * - ``lp-xcheck-1100``
     - PASS: 4 of 4 runs at each level
   * - ``lp-clock-trees-1100``
     - PASS: slice 176.8 to 199.3 ps, skew 22.5 ps; top 306.6 to 331.1 ps,
       skew 24.5 ps (at most 45 ps)
   * - ``lp-check-noc-1100``
     - PASS: 1,733 reserved tracks, 0 violations
   * - ``lp-check-floorplan-1100``
     - FAIL: every item passes but the start utilization, 53.0% against 52%
       and one point
   * - ``lp-spare-reach-1100``
     - PASS: slice worst 26.8 um, top worst 28.5 um, 72 far registers
       within 60 um
   * - ``lp-cell-counts-1100``
     - PASS: SLVT 1.6% of 26,770 (slice), 7.3% of 29,984 (top)
   * - ``check-withdrawn``
     - PASS
   * - ``lp-ir-sum-1100`` and its refusal
     - PASS: 2.513% on ``VDD``, 2.443% on ``VSS`` against 3%; refused at 1%
   * - ``sram-gate-refuses``
     - PASS: each of the three faulty banks trips its assertion (lost edge,
       free clock, dropped held read)


Not run
~~~~~~~

* The sign-off of the configurations of releases 1.0 to 1.4 was not run
  again. Their netlists and final DEFs are byte for byte those of run
  release-1.4 (``release-unchanged``).
* ``make power-window`` and the power breakdown were run on the working
  tree only (run record "Release 1.5: power recovery on the grade").
