Njombe-ECA interface
====================

This note gives what is seen at the ports and registers of ``eca_top``, and of
the slice boundary inside it, fully enough to verify the block from. The top
takes descriptors from the host DMA engine, orders them per chunk, issues each
one to its slice, and returns completions. Each slice merges new sectors into an
old 4 KiB chunk and emits the rewritten chunk and its parity deltas.

Sizes and field positions are defined once in ``rtl/common/eca_pkg.sv``; the
tables below give the same figures.

Release 1.4 is a 1.1 GHz grade of release 1.3. Every figure here in
cycles, the latencies, throughput, ready-to-valid behaviour and reset
lengths included, holds for it unchanged, and the reset lengths count cycles
of its faster ``clk``. Release 1.5 is a low-power revision of that grade.
Releases 1.6 (on release 1.5) and 1.7 (on release 1.3) change only the reads
of status registers in a core reset (section Registers).

Ports of eca_top
----------------

Top ports are packed vectors with the slice index as the outer dimension, so
slice ``s`` of ``sec_data`` is ``sec_data[128*s +: 128]``. Descriptor port ``s``
feeds slice ``s`` only, and the completions of slice ``s`` leave on ``cpl_`` port
``s``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - Core clock (1.0 GHz, 1.1 GHz in release 1.4) and its active-low reset
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - AHB clock (up to 400 MHz) and its active-low reset
   * - ``dsc_valid``, ``dsc_ready``
     - in, out
     - 4
     - clk
     - Descriptor handshake per slice
   * - ``dsc_data``
     - in
     - 4 x 112
     - clk
     - Descriptor (see below)
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 4
     - clk
     - Completion handshake per slice
   * - ``cpl_kind``
     - out
     - 4
     - clk
     - 0 = ISSUED, 1 = DONE
   * - ``cpl_tag``, ``cpl_status``
     - out
     - 4 x 16, 4 x 9
     - clk
     - Descriptor tag, DONE status
   * - ``sec_valid``, ``sec_ready``, ``sec_last``
     - in, out, in
     - 4
     - clk
     - New-sector stream, ``sec_last`` on the packet's last beat
   * - ``sec_data``
     - in
     - 4 x 128
     - clk
     - New-sector packet data
   * - ``old_valid``, ``old_ready``
     - in, out
     - 4
     - clk
     - Old-chunk stream
   * - ``old_data``
     - in
     - 4 x 128
     - clk
     - Old chunk, 256 beats per descriptor
   * - ``chk_valid``, ``chk_ready``, ``chk_last``
     - out, in, out
     - 4
     - clk
     - Rewritten-chunk stream, ``chk_last`` on the CRC beat
   * - ``chk_data``
     - out
     - 4 x 128
     - clk
     - Rewritten chunk, 257 beats per descriptor
   * - ``pdl_valid``, ``pdl_ready``, ``pdl_last``
     - out, in, out
     - 4
     - clk
     - Parity-delta stream, ``pdl_last`` on the descriptor's last delta beat
   * - ``pdl_data``
     - out
     - 4 x 512
     - clk
     - Four 128-bit delta lanes, lane ``j`` at ``[128*j +: 128]``
   * - ``pdl_sector``
     - out
     - 4 x 3
     - clk
     - Sector index of the delta beat
   * - ``ahb_*``
     - both
     -
     - hclk
     - AHB-Lite slave (see Registers)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable, test mode (both 0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 114
     -
     - Scan chains: 24 per slice, then 16 on ``clk`` and 2 on ``hclk``

Streams use valid and ready. A transfer happens in a cycle in which both are
high. Once valid is high it stays high, with its data unchanged, until the
transfer. Ready may change at any time. Byte ``i`` of a beat is
``data[8*i+7:8*i]``.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Tag, returned in both completions
   * - 63:16
     - Stripe
   * - 71:64
     - Data-fragment index
   * - 79:72
     - Sector mask, bit ``i`` for sector ``i`` of the chunk
   * - 87:80, 95:88, 103:96, 111:104
     - GF(2^8) coefficients 0 to 3

The key of a descriptor is its stripe and fragment (bits 71:16). Two
descriptors with one key update the same chunk. The top never lets them overlap
(see Ordering).

Completions
-----------

Each descriptor gives exactly two completions on its slice's ``cpl_`` port.

* ISSUED (``cpl_kind`` = 0, ``cpl_status`` = 0) is sent once the descriptor
  has entered its slice's issue queue. Its order on that slice is then final.
* DONE (``cpl_kind`` = 1) is sent once the last beat of its rewritten chunk has
  been accepted on ``chk_``. ``cpl_status`` bit ``i`` (0 to 7) is set when masked
  sector ``i`` failed its CRC or was incomplete, and bit 8 is set on a framing
  error. Bits of unmasked sectors are 0.

On one port, ISSUED completions come in issue order, DONE completions come in
issue order, and the ISSUED of a descriptor precedes its DONE. How the ISSUED
of one descriptor interleaves with the DONE of another is free.

DMA engine rules
----------------

The block relies on these rules, which the DMA engine and the NoC must keep.

* The old chunk and the sector packet of a descriptor are sent only after its
  ISSUED completion, in ISSUED order on each slice.
* The old chunk is read from the store only after ISSUED, and that read must
  return every chunk that left on ``chk_`` before the ISSUED (write-then-read
  ordering to one address in the NoC). The top releases a deferred descriptor
  only after the earlier chunk of its key has been accepted on ``chk_`` in full,
  so its ISSUED always follows that write. If the NoC cannot keep this order,
  the DMA engine must hold the read until the earlier write is acknowledged.
* ``old_ready`` stays low until the slice has a free old bank, so the DMA
  engine may present old beats at once after ISSUED.
* The slice takes sector beats only as its chunk output advances, which needs
  the old data. The old chunk of a descriptor must therefore not wait for the
  sector packet of that or a later descriptor, and a sector packet must not
  wait for the old chunk of a later descriptor. Either wait can hang the
  slice.

Sector packet
-------------

The packet of a descriptor holds its masked sectors in ascending order, each
520 bytes (512 data bytes, then an 8-byte trailer). The first four trailer
bytes are the CRC-32C of the 512 data bytes, least significant byte first. The
other four are ignored. The packet starts on a beat boundary, so sector ``k`` of
the packet starts at byte offset ``8*k mod 16``. A full packet of ``n`` sectors is
``ceil(520*n/16)`` beats (260 for eight), and the unused upper half of a final
odd beat is ignored. A descriptor whose mask is zero has no packet.

``sec_last`` always ends the packet.

* If it comes early, every sector not complete at that beat is treated as a
  CRC failure, and the framing flag is set.
* If it does not come on the expected last beat, the beats after that one are
  discarded up to and including the one with ``sec_last``, and the framing flag
  is set.

CRC-32C uses the polynomial 0x1EDC6F41 in reflected bit order (0x82F63B78),
with an all-ones preset and a final complement, as the Ethernet FCS does with
its own polynomial. The check value of the ASCII string ``123456789`` is
0xE3069283. Bytes enter in port order.

Rewritten chunk and deltas
--------------------------

The slice sends the 256 beats of the rewritten chunk on ``chk_`` in address
order, then a 257th beat that carries the CRC-32C of the 4096 rewritten bytes
in bits 31:0 (bits 127:32 are 0) with ``chk_last``. Beat ``b`` of sector ``i`` is
chunk beat ``32*i + b``.

* An unmasked sector carries the old data.
* A masked sector whose CRC passed carries the new data.
* A masked sector whose CRC failed, or which was incomplete, carries the old
  data.

For every masked sector the slice sends 32 delta beats on ``pdl_`` with
``pdl_sector`` = ``i``. Byte ``k`` of lane ``j`` is ``c_j * (old_k XOR new_k)`` in
GF(2^8) with the field polynomial 0x11D, where ``c_j`` is coefficient ``j`` of the
descriptor. A failed or incomplete sector gives 32 zero delta beats.
``pdl_last`` marks the last delta beat of the descriptor, so every descriptor
with a non-zero mask ends its delta packet with ``pdl_last``, and a mask of zero
gives no delta beats.

A delta beat leaves in the same cycle as the chunk beat of the same position.
Such a pair is one transfer. ``chk_valid`` and ``pdl_valid`` rise together for
it and stay high until a cycle in which both ``chk_ready`` and ``pdl_ready``
are high, and neither stream advances alone. Beats of unmasked sectors and
the CRC beat use ``chk_`` alone.

Performance
-----------

* Sector-to-delta latency: counted at the ports from the cycle in which the
  last beat of a masked sector is accepted on ``sec_`` to the cycle in which its
  first delta beat is valid on ``pdl_``, with no backpressure and the old chunk
  streamed without gaps, at most 10 cycles. Gaps in ``old_valid`` hold the
  chunk output back, because a sector's delta needs its old data.
* Throughput: with the DMA engine keeping both input streams full and no
  backpressure, one chunk per 264 cycles per slice or better on average with
  any masks. With full masks every chunk period, counted from one chunk's
  last beat on ``chk_`` to the next one's, is at most 264 cycles.

Slice boundary
--------------

Each slice connects to the top by two handshakes, which the top's bench
sees only through the top's ports.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (slice)
     - Meaning
   * - ``iss_valid``, ``iss_ready``
     - in, out
     - Issued descriptor. ``iss_ready`` is a register, high while the slice
       can take a descriptor into its input register. The slice holds two
       descriptors, one being output and one whose old chunk is filling.
   * - ``iss_desc``, ``iss_entry``
     - in
     - Tag (bits 15:0), sector mask (23:16) and coefficients (coefficient
       ``j`` at ``24+8*j``) of the descriptor, and its tracker entry. The key
       stays in the top, because a slice never reads it.
   * - ``done_valid``, ``done_ready``
     - out, in
     - Chunk done, raised two cycles after the CRC beat has been accepted on
       ``chk_``. While a done waits, the next chunk's CRC beat is held back.
   * - ``done_entry``, ``done_tag``, ``done_status``
     - out
     - Tracker entry, tag and DONE status of that chunk

The CRC beat, and with it the done, waits until the descriptor's sector
packet has ended, so that the framing flag is known.

Ordering
--------

The top keeps 32 tracker entries, each holding a key, a slice, a state (FREE,
BUSY or HELD) and a count of deferred descriptors waiting on it.

* A descriptor whose key matches no BUSY or HELD entry (a miss) takes a FREE
  entry, becomes BUSY and enters its slice's issue queue.
* A descriptor whose key matches an entry (a hit) goes to the deferred queue,
  and the entry's count rises by one.
* When the chunk of a BUSY entry's descriptor has been accepted on ``chk_``, the
  slice returns the entry index on ``done_``. The entry becomes FREE if its
  updated count is zero, and HELD otherwise.
* The deferred queue is strictly first in, first out. When its head waits on a
  HELD entry and the head's slice has room in its issue queue, the head is
  released: it takes the entry over (BUSY, now for its own slice), the count
  falls by one, and the head enters the issue queue.

So descriptors of one key are issued, and complete, in the order in which they
were looked up, and at most one of them is between issue and write-back at any
time.

Without a stall, a descriptor accepted on ``dsc_`` is looked up within 16
cycles, whatever the other ports do. Without a stall and with ``cpl_ready``
high, the ISSUED of a miss is valid on ``cpl_`` within 20 cycles of its
acceptance on ``dsc_``. The lookup stalls (the chosen port keeps its
descriptor) when a miss finds no FREE entry, when a miss finds its slice's
issue queue full, or when a hit finds the deferred queue full. The deferred
queue is full at 256 descriptors, the push buffer and the head register
included.

These rules were settled with the protocol models (``model/``):

* The order of one key is its lookup order: transfer order on one port, and
  the arbiter's order between ports. A DMA engine that needs an order between
  two ports sends the second descriptor after the first one's ISSUED.
* A stalled descriptor stays in its input register, and the round-robin
  pointer moves past it, so a stall for one slice never blocks another port.
* A release goes ahead of a miss into the same issue queue. The queue takes
  both in one cycle if it has two free places, and otherwise the miss stalls.
* A release reads the registered entry state, so ``done_`` and a release never
  name one entry in the same cycle.
* Full and room are judged on registered counts, with no credit for a release
  or an ``iss_`` transfer in the same cycle. The deferred-queue occupancy counts
  the push buffer, the SRAM words, a read in flight and the head register.
* A miss takes the lowest-numbered FREE entry.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Descriptors of one key on two ports in one cycle
     - One lookup per cycle, chosen round robin. The later one sees the
       tracker as updated by the earlier one and is deferred behind it. Which
       port goes first is free.
   * - ``done_``, a lookup hit and a release on one entry in one cycle
     - The entry's count becomes count + hit - release. ``done_`` makes the
       entry HELD if that count is above zero, else FREE. A release in the same
       cycle cannot take the entry, because it was BUSY, and it waits.
   * - A lookup hit and a release on one entry in one cycle
     - Both are applied: count + 1 - 1.
   * - Deferred-queue push against head prefetch
     - The prefetch read wins the SRAM port. The push waits in a one-entry
       write buffer, and a further hit stalls the lookup while that buffer is
       full. FIFO order is kept.
   * - AHB read of a status or counter register against its update
     - Free. The read returns the latest snapshot (see Registers).
   * - AHB write of CONFIG against a descriptor on the port it disables
     - Free. A descriptor accepted before the new value reaches the core is
       processed as usual.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only 32-bit accesses
(``ahb_hsize`` = 2) at word-aligned addresses are supported. Any other size,
an unaligned address or an unmapped address gets the two-cycle ERROR response.
From release 1.3 on, a write to a read-only register (ID, STATUS, DEFER_HWM or
any counter) gets the same ERROR response and changes nothing. A write to
CONFIG answers OKAY. Up to release 1.2, writes to read-only registers are
ignored with OKAY. ``ahb_hburst`` and
``ahb_hprot`` are not used. A transfer that need not wait for a snapshot (see
below) completes after one wait state, in the second cycle of its data phase.
``ahb_hreadyout`` is high whenever the slave has no transfer in progress, also
during reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x45434132
     - Block identifier: "ECA" in ASCII in bits 31:8 and the block revision in
       ASCII in bits 7:0, "1" (0x31) up to release 1.2 and "2" (0x32) from
       release 1.3
   * - 0x04
     - CONFIG
     - RW
     - 0x0000000F
     - Bits 3:0 slice enables. A cleared bit holds ``dsc_ready`` low on that
       port. Descriptors already accepted are still issued and completed.
   * - 0x08
     - STATUS
     - RO
     - 0
     - Bits 5:0 tracker entries in use (BUSY or HELD), bits 24:16 deferred
       queue occupancy
   * - 0x0C
     - DEFER_HWM
     - RO
     - 0
     - Bits 8:0 highest deferred-queue occupancy since the core reset
   * - 0x10 + 0x10*s
     - CHUNKS
     - RO
     - 0
     - DONE completions of slice ``s``
   * - 0x14 + 0x10*s
     - CRC_ERRORS
     - RO
     - 0
     - Sectors reported failed in the DONE status of slice ``s``
   * - 0x18 + 0x10*s
     - CONFLICTS
     - RO
     - 0
     - Descriptors of slice ``s`` that were deferred by a hit
   * - 0x1C + 0x10*s
     - FRAMING_ERRORS
     - RO
     - 0
     - DONE completions of slice ``s`` with the framing flag

Counters are 32 bits wide and count in the core clock domain. CHUNKS,
CRC_ERRORS and FRAMING_ERRORS count a chunk once its CRC beat has been
accepted on ``chk_`` and at most 4 core cycles after its DONE leaves on
``cpl_``, so under ``cpl_`` backpressure a count can lead its DONE. CONFLICTS
counts a descriptor at most 4 core cycles after it is deferred. Unused bits of
every register read 0.

CHUNKS and CONFLICTS wrap from 0xFFFFFFFF to 0, because software reads them as
differences. From release 1.1 on, CRC_ERRORS and FRAMING_ERRORS saturate: a
count stops at 0xFFFFFFFF, so that a persistent fault never reads back as a
small count. One DONE can add up to eight failed sectors to CRC_ERRORS, and an
addition that would pass 0xFFFFFFFF leaves 0xFFFFFFFF. Release 1.0 wraps all
four counters.

STATUS, DEFER_HWM and the counters reach ``hclk`` as one snapshot, taken in a
single core cycle and carried by a request and acknowledge handshake whose
data is held while the other side samples it. The handshake repeats without
pause, so a read returns a snapshot taken at most 40 ns before the start of
its data phase. If ``hclk`` stops, a read whose data phase starts in the
first 16 ``hclk`` cycles after it restarts can return the snapshot taken
before the stop.

While the core domain is in reset, a read of these registers does not wait
for a snapshot and returns 0, their value in the core during the reset. This
holds for every read whose data phase starts from 20 ns after ``rst_n`` falls
until ``rst_n`` rises. A read in the first 20 ns can still return the last
snapshot taken before the reset. After a reset of either domain, a read of
these registers returns the values after the reset. It completes at once
with 0 while the AHB side still sees the core in reset, for a few cycles
after ``rst_n`` rises, and is otherwise held with wait states until the
first snapshot taken after the reset has arrived, at most 40 ns after
``rst_n`` and ``hresetn`` are both high. This is the behaviour of releases
1.6 and 1.7. Up to release 1.5, a read of these registers in a core reset is held
until the first snapshot after that reset has arrived.

A write of CONFIG reaches the core by the same kind of handshake and takes
effect at the ``dsc_`` ports within 30 ns of the start of the write's data
phase.

The 20 ns, 30 ns and 40 ns bounds, here and in Resets, are for ``hclk`` at
400 MHz.
Below 400 MHz they grow in proportion to the ``hclk`` period.

Resets
------

``rst_n`` resets the core clock domain and ``hresetn`` the AHB domain. Each is
asynchronous at the pin and reaches the logic through two flip-flops of its
own clock, for assertion as well as release. With ``test_mode`` = 0, every
valid and ready output of the core domain is low from the second ``clk`` edge
after ``rst_n`` falls until the second ``clk`` edge after it rises, so no port
takes a transfer while the logic behind it is in reset.

Minimum lengths:

* ``rst_n`` low for at least 16 ``clk`` cycles, with ``clk`` running.
* ``hresetn`` low for at least 16 ``hclk`` cycles, with ``hclk`` running.

These cover the synchronizer, the reset distribution of at most four cycles,
the clock gates (open while their domain's synchronized reset is asserted) and
the other domain's synchronizer, which must see the reset.

A reset of the core domain alone:

* clears the tracker, the deferred queue, the issue and completion queues,
  both slices' pipelines and buffers, the counters and DEFER_HWM. Descriptors
  in flight are dropped without completions, and the DMA engine must restart
  them.
* clears the core's copy of CONFIG to 0, so ``dsc_ready`` stays low until the
  AHB side has sent CONFIG again after the reset. It does so once it sees the
  core reset end.
* leaves the AHB registers as they are.

A reset of the AHB domain alone:

* returns CONFIG to 0xF and the AHB slave to idle. The core keeps its copy of
  CONFIG, so descriptor traffic goes on, and the AHB side sends 0xF to the core
  once the reset ends.
* leaves the core, its counters and all traffic as they are.

After a reset of either domain or both, the AHB side's CONFIG (0xF after an
AHB reset) is at the ``dsc_`` ports within 30 ns of the later of ``rst_n`` and
``hresetn`` rising.

An address phase that the AHB master completes while ``hresetn`` is high is
performed, including one in the first cycles after ``hresetn`` rises while
the register block is still leaving reset. The slave records it and holds
``ahb_hreadyout`` low until it can complete the transfer. If ``hresetn`` falls
before the data phase ends, the transfer may be performed or dropped, and a
CONFIG write can then reach the core before the reset's 0xF.

A transfer that the slave has not performed after three cycles of reset is
dropped, as is one that power-up leaves in its registers. ``ahb_hreadyout``
can therefore stay low for the first four ``hclk`` edges with ``hresetn`` low
(two with ``test_mode`` = 1) and is high from the fifth (the third) until the
reset ends.

Test
----

``test_mode`` = 1 hands each reset pin straight to the logic (bypassing the
synchronizers) for scan. ``scan_en`` = 1 shifts every chain by one bit per
clock edge and opens every clock gate. Chains hold at most 500 flip-flops, each
chain has one clock, and ``scan_out[i]`` follows ``scan_in[i]``. Chains 0 to 95
lie in the slices (24 each, slice ``s`` on chains ``24*s`` to ``24*s+23``), 96 to
111 in the top on ``clk`` and 112 to 113 in the top on ``hclk``. Both inputs are
0 in functional use.
