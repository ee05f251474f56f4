Releases 1.6 and 1.7: status reads in a core reset
==================================================

Up to release 1.5 a read of STATUS, DEFER_HWM or a counter issued while
``rst_n`` was low held ``ahb_hreadyout`` low until the first snapshot after
the core reset. The perform term of ``eca_ahb_slave`` waits for
``snapshot_valid``, and that flag is cleared while the synchronized
``core_up`` is low, that is for the whole reset. The interface gives a core
reset no maximum, so one read could hold the AHB-Lite layer for as long as
the reset lasted. The fix performs such a read at once and returns 0 (plan,
section Status reads in a core reset). It is made as ECO 3 on both parts
that are handed over: release 1.6 on release 1.5's top (1.1 GHz, low power)
and release 1.7 on release 1.3's top (1.0 GHz).

The bench first
---------------

The bench patch adds the test ``reset_core_reads`` (run in the sign-off
bench's ``reset_core`` group). Traffic first moves every counter and
DEFER_HWM and leaves a key held, so that no status word reads 0 before the
reset. ``rst_n`` alone then falls for 20 us, and from 250 ns into the reset
every register is read once, each within 16 wait states, ID and CONFIG with
their values and every other word with 0. The long reset ends with a read
of a status word in its first ``hclk`` cycle, and sixteen short resets
follow, each ended by a read 0 to 15 ``hclk`` cycles after the release,
which must also answer within 16 wait states with 0. The short resets hold
the wait for the first snapshot after a reset to its bound.

On the RTL of the start releases the test fails as the fault predicts
(``make bench-eco3-refuses``, ``make bench-eco3-refuses-lp``):

.. code-block:: text

   ERROR 21724323 ns core cycle 23872: read of STATUS (008) in the core reset took 7896 wait states, expected at most 16
   ERROR 21724323 ns core cycle 23872: the core reset ended before 17 of its 20 reads were made
   BENCH FAIL

That is release 1.5's RTL at 909 ps; release 1.3's at 1.0 ns gives the same
7,896 wait states.

The ECO
-------

``eco/eco3/status_reads.tcl`` starts from the part's final top database.
It walks the loads of the snapshot flag's register through buffers and
inverters, keeps the one that makes the flag's own next state (an AO32 in
both tops) and moves the perform term's loads (the C input of an AO221 in
release 1.3's top, three inputs of an AO331 in release 1.5's) to the new
``status_ready``. A NAND4 of the word register's inverted bits and a NAND2
with the flag give ``keep``, and four buffers carry it to an AND2 at the D
pin of each of the 32 read data registers. The steps that place new cells
in free sites, restore the decaps and fillers around them and route the
changed nets alone are in ``eco/new_cells.tcl`` for this and later ECOs.
From ``13_eco_changes.rpt``:

.. code-block:: text

   release 1.6 (on release 1.5)         release 1.7 (on release 1.3)
   ECO: 3 perform loads moved           ECO: 1 perform loads moved
   cells_added 40                       cells_added 40
   cells_removed 44 (decap and filler)  cells_removed 49 (decap and filler)
   cells_moved 0                        cells_moved 0
   nets_rerouted 79                     nets_rerouted 79
   router_violations 0                  router_violations 0

The flow's own timing did not move in either top (func SS setup +16.5 ps in
release 1.6 and +18.4 ps in release 1.7, on the flow's parasitics, which
read about 11 ps pessimistic).

.. image:: eca_top_1100lp_eco3_added.png
   :width: 40%

The close-up (``make eco3-pictures``) shows the added cells of release 1.6
in magenta, in the west column beside the AHB slave.

What failed on the way
----------------------

* The first run of the script stopped on the scan input that the flag's
  register also drives, which has no output pin to follow. The walk now
  leaves out loads on registers.
* Cells and nets first shared names (``eco3_keep``), which the sign-off
  compare's netlist reader refuses. The cells were renamed.
* A first whole sign-off of release 1.7's top (run eco3-pre, stopped after
  its layout checks) failed ``grid``: 153,814 supply pins on no net.
  Release 1.3's final top is read from the spliced DEF of ECO 2 and so
  carries no global connection rules, and the decaps and fillers that the
  ECO takes out and puts back lost their supplies. The shared steps now set
  the two rules again before they connect; release 1.6's final DEF came out
  byte for byte the same, and release 1.7's ``grid`` passed (7 of 7).
* The early compare (run eco3-equiv-1, ``--only equiv,rtl,frozen``) proved
  release 1.6's ECO'd netlist equal to the synthesis of the patched copy
  (2,742 outputs, 6,310 registers) before the whole runs.

Sign-off
--------

Both parts were signed off in the working tree, each slice first for the
top's ``levels`` check. Run eco3-signoff-1 had the first version of the
bench patch; it passed on release 1.6's top and on both slices, and its
figures are those of the later runs. The final bench then added the short
resets and the process split below, and run eco3-signoff-2 signed off both
tops on it with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 top
     - Release 1.6 top
     - Release 1.3 top
     - Release 1.7 top
   * - Verdict
     - SIGNOFF PASS (lp-signoff-2)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS (release-1.3)
     - SIGNOFF PASS, 30 checks
   * - Setup, SS (ps)
     - +28.9
     - +29.8
     - +26.1
     - +26.1
   * - Hold, FF (ps)
     - +7.6
     - +7.6
     - +9.9
     - +9.9
   * - Power on the workload (mW)
     - 319.90
     - 319.90
     - 312.46
     - 312.46
   * - Static IR drop, ``VDD`` / ``VSS``
     - 1.957% / 1.937%
     - 1.957% / 1.937%
     - 1.886% (``VDD``)
     - 1.886% / 1.866%
   * - Cells added, moved; nets rerouted (goals 40, 0; 100)
     -
     - 40, 0; 79
     -
     - 40, 0; 86
   * - Coverage of lines and branches; mutants
     - 100%, 99.48%; 30/30, 20/20
     - 100%, 99.48%; 30/30, 20/20
     - 100%, 99.48%; 30/30, 20/20
     - 100%, 99.48%; 30/30, 20/20

* Release 1.7's worst setup path is release 1.3's, bit 31 of slice 3's
  CRC_ERRORS (+26.1 ps). Sign-off counts 86 nets with changed wires there,
  against the 79 nets that the script changed. The seven others were not
  traced; in release 1.6 the two counts agree. Run eco3-signoff-2's draw put one mutant on the snapshot flag in
  release 1.7 too (stuck at 0, caught) and none on the new terms.
* Release 1.6's worst setup path is release 1.5's, ``pdl_ready[1]`` into
  slice 1, which the ECO did not touch. Sign-off gave release 1.5's top
  +28.9 ps again on this build (``--only slack``), so the 0.9 ps lies in
  sign-off's reading of the rewritten database, not in a changed wire.
* The new test's figures in eco3-signoff-2's bench (release 1.6, 909 ps):
  20 reads from 250 ns into the core reset took 1 wait state each, the read
  in the first ``hclk`` cycle after the reset 1, and reads 0 to 15 cycles
  after a short reset at most 2.
* The sign-off draw of release 1.6 put one mutant on the snapshot flag
  (``snapshot_valid`` stuck at 0, caught by the ``start`` run) and none on
  the two new terms. They are held by the test and by its failure on the
  start releases' RTL.
* The project checks of both releases passed in the working tree after
  eco3-signoff-2. Release 1.6 (9 checks): releases 1.0 to 1.5 unchanged (22
  outputs), four-state reset check 4 of 4, scan shift of 114 chains, flat
  timing +13.3 / +10.0 ps, NoC tracks 0 violations, clock trees (top skew
  27.5 ps of 45), IR of slice and top 2.701% / 2.603% of 3%, the refusal on
  release 1.5's RTL, no withdrawn shape. Release 1.7 (7 checks): four-state
  check, scan shift, flat timing +26.1 / +9.3 ps, NoC tracks, clock tree
  (14.1 ps of 50), IR 2.556% / 2.554%, the refusal on release 1.3's RTL.
* ``make handoff-1.6`` and ``make handoff-1.7`` built 68 views a level and
  read them back equal to sign-off, in the working tree with uncommitted
  records, so the manifests name e6ce357 and ac11bd8 as dirty.

CI and the bench's compile time
-------------------------------

CI now follows the delivered revision (README, Use). Its first clean-clone
run on cd962b4 passed but took 1,587 s, beside a sign-off run and the bench
builds of the status-read test. The sign-off bench check alone took 1,464
s, nearly all of it one compile: the simulator inlines every test task into
the bench's main process, which became one C++ coroutine of 91,482 lines
(85,752 before the new test) in one 7.9 MB file. The bench patch now calls
each test inside its own ``fork``/``join``, which makes a function of each
test (the largest 17,330 lines) spread over eleven files. The generated
model then compiled in 146 s on four jobs, against about 20 minutes, and
the bench check of eco3-signoff-2 took 508 s against 1,959 s. The clean-clone
CI run on e6ce357 passed in 751 s, beside the sign-off run of release 1.6,
and the one on 0dc675f in 512 s with the machine otherwise idle.

Not run
-------

* No clean-clone run with the release bars was made for releases 1.6 and
  1.7. Their sign-off runs and hand-off views come from the working tree.
* Releases 1.0 to 1.5 were not signed off again. Their netlists and final
  DEFs are byte for byte those of run release-1.5b.
