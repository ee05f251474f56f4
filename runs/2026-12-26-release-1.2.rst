Release run of 1.2
==================

Run release-1.2 took a clean clone of 03e80c4 (empty ``build/``, empty HOME,
8 threads) through the release steps, with both release 1.2 levels added::

    make signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record
    make handoff handoff-check TOOL_THREADS=8
    signoff run signoff/eca_slice_spares.toml --release --out build/release/eca_slice_spares
    signoff run signoff/eca_top_spares.toml --release --out build/release/eca_top_spares

``make signoff`` rebuilt releases 1.0 and 1.1, placed the spare fields of
release 1.2 on both levels, ran the sign-off command on all five
configurations one after the other and then the project's 28 checks. The
hand-off and the two release runs followed it, the hand-off beside the
release runs. The chain stays one target: it took 134 min, well inside a
session, so it was not split by release. A CI run of the same commit shared
the machine for the first 13 minutes. Commits after 03e80c4 change documents
and run records only.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Layouts of releases 1.0, 1.1 and 1.2 to GDS, stage reports
     - built
     - 5 min 27 s
   * - ``eca_slice`` (release 1.0)
     - SIGNOFF PASS, 28 checks, record unchanged
     - 14 min 39 s
   * - ``eca_top`` (release 1.0)
     - SIGNOFF PASS, 29 checks, record unchanged
     - 17 min 54 s
   * - ``eca_top_eco1`` (release 1.1)
     - SIGNOFF PASS, 30 checks with frozen, levels and goals, record unchanged
     - 26 min 20 s
   * - ``eca_slice_spares`` (release 1.2)
     - SIGNOFF PASS, 29 checks with frozen and goals, record unchanged
     - 13 min 47 s
   * - ``eca_top_spares`` (release 1.2)
     - SIGNOFF PASS, 30 checks with frozen, levels and goals, record unchanged
     - 26 min 5 s
   * - Project checks
     - all 28 PASS
     - 30 min 13 s
   * - ``make signoff`` in all
     - PASS
     - 134 min 25 s
   * - ``signoff run --release``, ``eca_slice_spares``
     - SIGNOFF PASS, 30 checks with frozen, goals and the record
     - 14 min 7 s
   * - ``signoff run --release``, ``eca_top_spares``
     - SIGNOFF PASS, 31 checks with frozen, levels, goals and the record
     - 28 min 30 s
   * - ``make handoff handoff-check``
     - PASS: 68 views a level from the release 1.2 databases, manifests
       naming release 1.2, the runs ``eca_slice_spares`` and
       ``eca_top_spares`` and each level's spare inventory; the top abstract
       check and its refusal; read-back of both levels equal to sign-off
       (slice +90.565 ps setup, +9.296 ps hold; top +26.105 ps setup,
       +9.946 ps hold)
     - 6 min 4 s

Releases 1.0 and 1.1 rebuilt unchanged. The renewed ``runs/signoff.csv`` is
byte for byte the committed one, so every row of ``eca_slice``, ``eca_top``
and ``eca_top_eco1`` stayed as it was, and the rows of both release 1.2
configurations matched those of run spares-signoff-1. The final DEFs of all
five layouts are byte for byte those built in the working tree.

The project checks were those of release-1.1 (21) and seven on release
1.2::

    PASS spare reach: 4786 registers within 30 um of a whole cluster (worst 27.4 um)
    PASS spare reach: 6236 registers within 30 um of a whole cluster (worst 28.2 um), 72 within 60 um
    FAIL spare reach: 15 of 4786 registers beyond their reach of a whole cluster, ...   (cluster c03 taken out, as it must)
    cell_counts: PASS on the five released netlists (SLVT 0.2%, 3.8%, 4.8%, 0.2%, 4.7%)
    scan shift eca_slice: 24 chains, lengths 199..200, all match
    scan shift eca_top: 114 chains, lengths 199..357, all match
    Flat timing: PASS, worst setup 0.0261 ns (func SS), worst hold 0.0093 ns (func FF)
    NoC tracks: PASS, 1733 reserved tracks, 2837 free tracks used, 0 violations
    clock tree eca_slice: PASS, 4786 register clock pins, insertion 171.4 to 211.2 ps (mean 182.0), skew 39.8 ps (at most 50)
    clock tree eca_top: PASS, 5708 register clock pins, insertion 337.3 to 351.4 ps (mean 344.4), skew 14.1 ps (at most 50)

The four-state reset check of release 1.2 is that of release 1.1's RTL
(``xcheck-slice`` and ``xcheck-eco1``), because the spare fields change no
RTL. The scan shift runs through both final netlists, spares included.

Not run
-------

* The CI was run on a clean clone of 03e80c4 beside this run and passed in
  786 s. It checks no part of release 1.2 beyond the build files.
* No metal-only change was tried on the release 1.2 layouts.
