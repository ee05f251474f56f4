Release run of 1.4
==================

Run release-1.4 took a clean clone of feb05ce (empty ``build/``, empty HOME,
8 threads) through the release steps of the 1.1 GHz grade::

    make signoff-1.4 TOOL_THREADS=8 SIGNOFF_FLAGS=--record
    make handoff-1100 TOOL_THREADS=8
    signoff run signoff/eca_slice_1100.toml --release --out build/release/eca_slice_1100
    signoff run signoff/eca_top_1100.toml --release --out build/release/eca_top_1100
    make signoff-1.2 TOOL_THREADS=8

``make signoff-1.4`` builds releases 1.0 to 1.3 to GDS as ``make signoff``
does, lays the grade out again, signs off both grade levels and runs the
grade's project checks, the first of which holds releases 1.0 to 1.3 to
their released netlists and DEFs. ``make signoff-1.2`` then signed off
release 1.2 again with its checks, among them the spare-margin check that
release 1.3's run could not make. A CI run of the same commit shared the
machine for the first 19 minutes. Commits after feb05ce add the record rows
and documents only.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Layouts of releases 1.0 to 1.3 and of the grade, to GDS
     - built
     - about 14 min
   * - ``eca_slice_1100``
     - SIGNOFF PASS, 29 checks, record rows added
     - 38 min
   * - ``eca_top_1100``
     - SIGNOFF PASS, 30 checks with frozen (ports, pins, pin order, outline
       against release 1.3's top), levels and goals; record rows added
     - 40 min
   * - Project checks of release 1.4
     - 15 PASS; ``check-floorplan-1100`` FAIL on the start utilization alone
     - about 7 min
   * - ``make signoff-1.4`` in all
     - FAIL on ``check-floorplan-1100`` alone
     - 99 min 8 s
   * - ``make handoff-1100``
     - PASS: 68 views a level from the grade's databases with the grade's
       constraints, manifests naming release 1.4, the runs ``eca_slice_1100``
       and ``eca_top_1100`` and both inventories; the top abstract check and
       its refusal; read-back of both levels equal to sign-off (slice
       +34.767 ps setup, +2.692 ps hold; top +14.505 ps setup, +9.776 ps
       hold)
     - 7 min 13 s
   * - ``signoff run --release``, ``eca_slice_1100``
     - SIGNOFF PASS, 30 checks with frozen and the record
     - 36 min 50 s
   * - ``signoff run --release``, ``eca_top_1100``
     - SIGNOFF PASS, 31 checks with frozen, levels, goals and the record
     - 35 min 54 s
   * - ``make signoff-1.2``
     - ``eca_slice_spares`` SIGNOFF PASS (30 checks), ``eca_top_spares``
       SIGNOFF PASS (31 checks), both records unchanged; all 8 project checks
       of release 1.2 PASS, ``spare-margin`` among them
     - 51 min 10 s

The sign-off of the grade top, from the run's log::

    PASS  frozen       4 of 4 items passed, 120 s
    PASS  slack        36 of 36 items passed, 145 s
    PASS  ir           2 of 2 items passed, 1282 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_chunk_cycles=261 bench_sector_latency=8 synth_cells=19142
      die_area_um2=83194 power_mw=343.17 period_ns=0.909
      setup_slack_ns=0.014505 hold_slack_ns=0.009776
    SIGNOFF PASS eca_top_1100: 30 passed; not applicable: antenna, rebuilt, faults, record

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``release-unchanged``
     - PASS: the four synthesized netlists and six final DEFs of releases
       1.0 to 1.3 equal the listed checksums
   * - ``grade-classes``
     - no failing endpoint; worst setup slice +35.7 ps, top +14.6 ps, hold
       +2.9 and +9.7 ps (the plan's table, section The 1.1 GHz grade)
   * - ``supply-places-1100`` and its refusals
     - PASS: 2 supply pins with 38 shapes (slice) and 122 shapes (top), 4
       slice places, no difference; a strap moved by 2.16 um and ``u_slice1``
       moved by 1.08 um were each refused by name
   * - ``flat-timing-1100``
     - PASS: setup +15.1 ps (func SS), hold +9.4 ps (func FF), both levels
       on sign-off's extraction
   * - ``scan-shift-1100``
     - PASS: 24 slice chains of 199 to 200, 114 top chains of 199 to 357,
       all match
   * - ``xcheck-1100``
     - PASS: 4 of 4 runs at each level
   * - ``clock-trees-1100``
     - PASS: slice 171.9 to 212.4 ps, skew 40.5 ps; top 331.6 to 360.1 ps,
       skew 28.4 ps (at most 45 ps)
   * - ``check-noc-1100``
     - PASS: 1,733 reserved tracks, 0 violations
   * - ``check-floorplan-1100``
     - FAIL: every item passes but the start utilization, 53.0% against 52%
       and one point
   * - ``spare-reach-1100``
     - PASS: slice worst 27.2 um, top worst 28.6 um, 72 far registers within
       60 um
   * - ``cell-counts-1100``
     - PASS: SLVT 1.2% of 26,756 (slice), 9.2% of 31,690 (top)
   * - ``check-withdrawn``
     - PASS
   * - ``ir-sum-1100`` and its refusal
     - PASS: 2.651% on ``VDD``, 2.609% on ``VSS`` against 3%; refused at 1%

Mutants
-------

The top's draw of 50 mutants put none in the read-only decode that release
1.3 added (``rtl_1100/top/eca_ahb_slave.sv``, lines 96 to 98). Two mutants
landed elsewhere in the AHB slave and were caught. The slice's survivor is
the known one of ``eca_sector_aligner.sv`` line 137. The bench is locked, so
the decode stays tested by the register test and its refusal on release
1.2's RTL only, and no sign-off mutant has yet shown that it would catch a
fault there.

Not run
-------

* ``spare-margin``, which release 1.3's run could not make, passed here
  with the figures of the working tree: every slice register and every
  ``hclk`` register of the top has room for one spare connection at 30 um,
  and 99.0% of the top's 5,708 ``clk`` registers (99.5% at 20 um). Its worst
  slacks equal sign-off's (90.6 and 26.1 ps).
* The sign-off of the configurations of releases 1.0, 1.1 and 1.3
  (``eca_slice``, ``eca_top``, ``eca_top_eco1``, ``eca_top_eco2``) was not
  run again. Their netlists and final DEFs are byte for byte those of run
  release-1.3, where every configuration passed, and ``eca_slice_spares``,
  the slice of release 1.3, passed here.
* CI took 1,159 s on the clone under the load of this run.
