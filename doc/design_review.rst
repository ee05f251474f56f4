Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below came with a
failing case. A second set of cases (R2) was found later by reading the plan
and the requirements, and the protocol models added their own (M). Bench runs
are named by their ``+test=`` argument in ``designs/eca_top.json``.

The registered stall with its two-beat output skid (R3-1) changed the
architecture after that review, so it was reviewed again by reading alone,
from the requirements, the documents and the RTL. That review worked six
cases through it: readies falling apart or toggling around the CRC beat and
``pdl_last``, a stall at a sector's first read, a repeated read against a
write, a stall when the CRC verdict arrives and across a mask-zero
descriptor, a reset with beats in the skid, and the throughput with the
8-cycle sector-to-delta path. It found no serious fault. Its findings and
the cases it did not reach are R3-2 to R3-7.

Release 1.1 changes only the error counters, as an ECO on the released top
(E1 rows). It was not reviewed by outside reviewers. E1-1 was found while
the ECO was written, by working the reset through the new logic.

Release 1.5 lowers the 1.1 GHz grade's power (PR rows). Its goals were
reviewed against release 1.4's figures, the SRAM's Liberty view, the RTL of
the chunk buffers and deferred queue, the workload test and how sign-off
measures power, before any power breakdown was on record. The fixes follow
the breakdown that the plan gives in section Power recovery on the grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A ``done_`` and a lookup hit on one tracker entry in one cycle. The hit
       sets the count to 1 while ``done_`` reads 0 and frees the entry, so a
       later miss of that key overtakes the deferred descriptor.
     - Serious
     - Each entry computes one next state per cycle from all events, with
       count + hit - release, and ``done_`` goes to HELD when that count is
       above zero.
     - Tracker model (``model/eca_tracker.m``), run ``conflicts``
   * - DR-2
     - ``done_`` named only the slice, so with several entries BUSY on one
       slice it could free the wrong one.
     - Serious
     - The entry index travels on ``iss_`` and returns on ``done_``.
     - Run ``conflicts`` (four or more in flight per slice, same keys on other
       slices)
   * - DR-3
     - ISSUED sent only when an old bank freed put the DMA engine's reaction
       time into the chunk period.
     - Serious
     - ISSUED is sent when the descriptor enters the issue queue, and
       ``old_ready`` holds the old stream until a bank is free.
     - Run ``workload`` with a 40-cycle reaction to ISSUED, figure
       ``chunk_cycles``
   * - DR-4
     - A failed last sector sent no delta beat that could carry ``pdl_last``,
       so two descriptors' deltas ran together.
     - Serious
     - Every mask bit gives 32 delta beats, zero for a failed sector, and
       ``pdl_last`` ends every non-empty delta packet.
     - Run ``errors`` (CRC error on the last masked sector, then another
       descriptor), run ``masks`` (mask zero)
   * - DR-5
     - Flops behind clock gates took no edge during reset, so tracker entries
       and AHB registers came up unknown.
     - Serious
     - Every clock gate is open while its domain's synchronized reset is
       asserted, and the minimum reset length counts those edges.
     - Run ``start`` from a random start state, ``make xcheck-slice
       xcheck-top`` (four-state, gates closed on unknown enables), gate-level
       simulation from random starts
   * - DR-6
     - A reset of one domain during a crossing could tear the held data.
     - Serious
     - Held crossing data is never reset, both ends return to idle on either
       reset, and the source sends its values again after either reset.
     - Runs ``reset_ahb`` and ``reset_core`` (each reset in each cycle of a
       handshake)
   * - DR-7
     - The slice outline could not hold its cells at 52% utilization.
     - Serious
     - Utilization is measured over the placeable area, which sets the slice
       at about 135 x 105 um and the top at about 330 x 248 um.
     - Floorplan check in CI (``make check-floorplan``), placed utilization
       in ``runs/``
   * - DR-8
     - An output skid of pipeline depth cost a third of the slice's area.
     - Serious
     - Registered stall, a two-beat output skid (R3-1), and a stalled read
       repeats its address.
     - Run ``backpressure``, slice cell count at synthesis
   * - DR-9
     - Reading sector k and writing sector k+2 shared a bank with no spare
       cycle, so a one-cycle ``chk_ready`` drop collided them.
     - Minor
     - A bank-busy interlock stalls the aligner and write stage behind a
       two-beat input skid.
     - Run ``backpressure`` (``chk_ready`` dropped at each cycle around a
       sector boundary)
   * - DR-10
     - An input port could take a transfer in the cycle its reset began.
     - Minor
     - Every ready and valid output is gated by the synchronized reset.
     - Runs ``reset_core``, ``reset_ahb`` and ``reset_both``
   * - DR-11
     - M7 straps would cover NoC tracks.
     - Minor
     - M8 is stitched to the slices' M6 by minimum-width V6 and V7 stacks on
       free M7 tracks. No M7 strap is drawn.
     - Top power grid script, ``make check-noc`` on the routed top (1,733
       tracks reserved, 0 violations)
   * - R2-1
     - A deferred update could merge into a stale old chunk if the DMA engine
       read the store before the earlier chunk's write had landed.
     - Serious
     - The interface states that the old chunk is read only after ISSUED and
       that the read returns every chunk accepted on ``chk_`` before it. The
       top releases a deferred descriptor only after the earlier chunk's last
       beat is accepted.
     - Run ``conflicts`` (the store model updates at ``chk_last`` and is read at
       ISSUED, and checks the order)
   * - R2-2
     - An AHB write in the first cycle after ``hresetn`` rose completed its
       address phase while the slave was still in reset, and was lost.
     - Serious
     - A front end records address phases, also while the register block is
       leaving reset, and holds ``ahb_hreadyout`` low until it can perform
       them.
     - Run ``reset_ahb`` (NONSEQ write in the first cycle after reset, with
       ``ahb_hready`` driven high)
   * - R2-3
     - Asynchronous reset assertion switched ``chk_valid`` and ``sec_ready``
       inside a running neighbour's setup window.
     - Serious
     - Assertion passes through the synchronizer flops as well as release,
       and the port gates use that registered reset.
     - Reset synchronizer RTL, runs ``reset_core`` and ``reset_both``
   * - R2-4
     - A misplaced ``sec_last`` had two readings, one of which misaligned every
       later packet and hung the slice.
     - Serious
     - ``sec_last`` always ends the packet. Incomplete sectors count as CRC
       failures and extra beats are discarded, both with the framing flag.
     - Run ``errors`` (early and late ``sec_last``)
   * - R2-5
     - Clearing one slice's enable could stop that slice's issue queue and,
       through the strict FIFO deferred queue, hang the other slices.
     - Serious
     - The enable only blocks new ``dsc_`` transfers in the top. Accepted and
       deferred descriptors still issue and complete.
     - Run ``ahb`` (enable cleared in mid-traffic with descriptors deferred)
   * - M-1
     - Tracker model with ``done_`` reading the old count: key A misses into
       entry 0, then A's ``done_`` and a second A's hit meet on entry 0, the
       entry goes FREE and a third A is issued ahead of the second (5 cycles).
     - Serious (if built)
     - None needed: the specified count + hit - release rule passes the model.
       The trace is kept as a patch that the model must refuse.
     - ``make model-fault``, run ``conflicts``
   * - M-2
     - Message model with ``done_`` naming only the slice: A and B issued to
       slice 0 in entries 1 and 0, and A's ``done_`` frees B's entry.
     - Serious (if built)
     - None needed: the entry index returns on ``done_``.
     - ``make model-fault``, run ``conflicts``
   * - M-3
     - The RTL compares the key one cycle ahead in a lookup register, with a
       fix-up for an entry allocated in that cycle. Neither the plan nor the
       models have that stage.
     - Open
     - Bench assertions on the tracker's order. The model has not been
       extended to this stage.
     - Run ``conflicts`` (two ports, one key, one cycle)
   * - R3-1
     - Found while registering the stall. The stall sees a falling ready one
       cycle late, and the read address runs one cycle ahead of
       the stall, so two beats advance after the ready falls. A one-beat skid
       loses the second beat.
     - Serious
     - The output skid holds two beats (650 flops more than one). A one-beat
       skid with a stall that assumes two edges ran at 385.5 cycles a chunk.
     - Run ``backpressure`` (one-cycle drops at each offset around every
       sector boundary, long stalls)
   * - R3-2
     - The ``backpressure`` run dropped the readies only around sector
       boundaries 1 to 7, so the paired-transfer rule was never tested where
       ``pdl_valid`` is low (the first beat of the next chunk and the CRC
       beat).
     - Minor
     - One-cycle drops at boundary 0 and at the CRC beat, for ``chk_ready`` and
       ``pdl_ready`` separately.
     - Run ``backpressure`` (drops across every chunk end, ``chk_ready`` on
       slices 0 and 2 and ``pdl_ready`` on 1 and 3, mask 0x7E on slices 2 and
       3 so that ``pdl_valid`` is low there, and a check that drops of each
       kind landed on the CRC beat and on beat 0)
   * - R3-3
     - DR-8 still gave a one-beat skid, against R3-1, the plan and the RTL,
       and R3-1 called 385.5 cycles a chunk half the rate.
     - Minor
     - DR-8 and R3-1 corrected in this table.
     - This table
   * - R3-4
     - The plan said every stage is held by the registered stall, but the
       output register's refill and its clock-gate enables take the live
       ``chk_ready`` and ``pdl_ready`` in their own cycle.
     - Minor
     - The plan's backpressure section states it. The path from the north
       ready pins to the clock-gate enables is timed within the 500 ps input
       budget (``pdl_ready`` to the lanes gate +103.2 ps at SS).
     - Slice sign-off timing, run record "Worst paths of the signed-off
       layouts"
   * - R3-5
     - Not reached by the review: the ``done_`` credit in the top while the
       CRC beat is held over several chunks with ``cpl_ready`` low.
     - Open case
     - None needed so far.
     - Run ``backpressure,done_credit`` (``cpl_ready`` low with six
       descriptors outstanding a slice and the CRC beat held about 300
       cycles, then completions released at once, one every 300 to 400
       cycles, or 1 to 8 cycles after each CRC beat)
   * - R3-6
     - Not reached by the review: an early or a late ``sec_last`` while a
       sector's first write is retried after a bank-busy refusal.
     - Open case
     - None needed so far.
     - Run ``errors,sector_retry`` (a ready drop makes the bank refuse a
       sector's first write, and the packet ends one or two beats later or
       past its last sector while the write is retried)
   * - R3-7
     - Not reached by the review: a reset of the AHB domain alone in
       mid-traffic with scan off.
     - Open case
     - None needed so far.
     - Run ``reset_ahb,ahb_alone`` (``hresetn`` of minimum length while
       every slice moves beats and a ``done_`` falls inside the reset,
       ``scan_en`` and ``test_mode`` at 0, a counter read in the first cycle
       after the reset, enables restored by the core's resend)
   * - E1-1
     - Saturating error counters built as an OR of a saturate term into the
       counter flops' data inputs. With a count at all ones and the framing
       flag or a failed-sector carry present, the OR keeps the count at all
       ones through the core reset, which must clear it.
     - Serious (if built)
     - The saturate term is held low while the core register block's reset
       is asserted.
     - Equivalence of the ECO'd top with the patched synthesis, reset
       included (sign-off configuration ``eca_top_eco1``, check ``equiv``).
       The ECO's extra bench runs on the RTL only, so it cannot see a fault
       of the ECO's own cells.
   * - PR-1
     - A gated SRAM clock alone does not reach the slice's goal. Each slice
       SRAM is enabled for about 4,096 of about 4,600 workload cycles (98% in
       the steady state), so the gate saves about 2.5 of the 3.6 mW needed,
       most of it at the workload's start and end.
     - Serious
     - The breakdown was measured first. ce_in is high for 83.8% of the
       workload, and the gated clocks gave 3.83 mW a slice. The SRAM data
       pins draw nothing in the measurement (0.35 mW for data pins and
       output nets of all eight SRAMs), so holding the write data of a bank
       that is not written was not taken. The steady-state figure is given
       beside the workload's.
     - Breakdown tables in the plan and the run record "Release 1.5: power
       recovery on the grade", and sign-off's ``goals`` check on
       ``power_mw``
   * - PR-2
     - Power could be met by changing the measurement: a later window
       (``to_ns``), another corner or workload run, an SRAM view whose clock
       power depends on ``ce_in``, or a fixed ``macro_mw`` for the slice at
       the top.
     - Serious
     - None of these is set. The configurations take mode, corner, workload
       run and start from the locked limits, the kit's SRAM Liberty, and
       each slice at the top with its own run's power. ``workload_ns`` is
       recorded.
     - Sign-off's ``lock`` and ``record`` checks, and the power notes of the
       run record beside release 1.4's
   * - PR-3
     - The top counts about 1.4 mW twice: each slice output pin carries its
       4 fF port load in the slice's run, and its real net at the top is
       charged to the slice instance again.
     - Minor
     - Shown as a row of its own in the breakdown and taken as no margin.
       The top's power run charges the slices' instances and the nets they
       drive nothing (0.000 mW), so only the slices' own 4 fF loads count
       them.
     - Breakdown table of the top
   * - PR-4
     - A clock gate in front of the SRAMs can break timing and hold. A
       two-drive gate into one bank's two clock pins gives 132 ps and a
       270 ps slew at SS, and balancing the tree instead raises the slice's
       insertion, which the +2.7 ps hold on ``scan_in[15]`` and the
       top-slice crossings cannot absorb. The deferred queue's ``ce_in`` is
       combinational.
     - Serious
     - Each SRAM has a gate of its own, sized up to ICGx5 in place of the
       SRAM's buffer and fed two tree levels above the nearest leaf, so the
       register tree is built as before. The deferred queue's gates open
       from its occupancy register. The routed ECO keeps 10 ps of hold,
       which mended ``scan_in[15]``, and the top's ECO weighs the crossings
       again on each new slice view.
     - Sign-off's ``slack``, ``electrical`` and ``clocks`` checks at both
       levels, and ``make lp-flat-timing-1100``
   * - PR-5
     - A gated SRAM hides a broken held read from the bench, because both
       SRAM models corrupt the output only on an edge with ``ce_in`` low.
     - Minor
     - The bank asserts that a read the pipeline did not take is repeated
       next cycle with ``ce_in`` high, ``we_in`` low and the same address.
       The wrapper asserts that no access loses its edge and, in the banks,
       that no other cycle gets one.
     - The assertions in every bench run, and ``make sram-gate-refuses``,
       in which three faulty banks trip them
