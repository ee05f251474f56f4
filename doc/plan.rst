Njombe-ECA design plan
======================

Njombe-ECA is the partial-stripe erasure-code aligner of the storage DPU. It
sits between the host DMA engine and the NoC and turns unaligned 512-byte host
writes into 4 KiB-aligned Reed-Solomon stripe updates. Four identical
hardened slices (``eca_slice``, instances ``u_slice0`` to ``u_slice3``) each
merge up to eight new sectors into one old chunk and emit the rewritten chunk
and four parity-delta lanes. The shared top (``eca_top``) orders descriptors so
that two updates of one chunk never overlap, and holds the AHB-Lite register
block. The block is built on ASAP7 at 1.0 GHz.

What is seen at the ports and registers is specified in the interface
specification (Njombe-ECA interface). This note covers how the block is built
and sized.

Throughput
----------

A slice takes 16 bytes per cycle on each input stream. Four slices at 1.0 GHz
give 64 GB/s, the raw rate of the host's PCIe Gen5 x16 link.

One chunk with all eight sectors moves these beats through a slice:

.. list-table::
   :header-rows: 1

   * - Stream
     - Beats per chunk
   * - New sectors (8 x 520 bytes)
     - 260
   * - Old chunk
     - 256
   * - Rewritten chunk with its CRC beat
     - 257
   * - Parity deltas
     - 256

The sector stream is the longest, so the period is 260 cycles plus the
turnaround between packets. The target is one chunk per 264 cycles per slice.

Slice
-----

Data flow
~~~~~~~~~

* Input registers take ``sec_`` and ``old_`` at the south edge.
* The sector aligner strips each 8-byte trailer, shifts odd sectors by eight
  bytes and produces 32 aligned beats per sector. The CRC-32C checker runs over
  full beats and over the half beats at the ends of odd sectors.
* The old-chunk buffer has two banks (A and B). Each bank is a pair of
  ``fakeram_256x64`` macros holding the low and high 64 bits of a beat. The
  bank alternates by descriptor, so one bank fills while the other is read.
* The new-sector buffer has two banks of the same shape, alternating with
  every sector received, across chunk boundaries. The write of one sector
  therefore never shares a bank with the read of the sector before it.
* The read sequencer walks the chunk in sector order. It reads only the old
  bank for an unchanged sector, and both banks at one address for a new
  sector, starting the cycle after the sector's last write.
* The delta array merges by mask, XORs old with new data and multiplies each
  byte by the four coefficients. Each coefficient becomes an 8x8 bit matrix
  when the descriptor is loaded, so the multiply is one level of AND-XOR per
  output bit.
* The merge unit sends the 256 chunk beats and the CRC beat on ``chk_``. The
  output stage sends the deltas on ``pdl_``.

Every SRAM is single-ported. At full rate each bank does 256 writes and 256
reads per two chunks (512 operations in 528 cycles, 97% busy). The read of
sector k ends in the cycle before the first write of sector k+2 to the same
bank, with no spare cycle, so a bank-busy interlock stalls the aligner and the
write stage behind a two-beat input skid (DR-9).

Sector-to-delta pipeline
~~~~~~~~~~~~~~~~~~~~~~~~

The bound is counted at the ports, from the cycle in which a sector's last
beat is accepted to the cycle in which its first delta beat is valid. The
specification allows 10 cycles and the plan uses 8.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Last beat accepted at the port
   * - 1
     - Input register
   * - 2
     - Aligner, trailer strip, CRC update
   * - 3
     - SRAM write of the last aligned beat
   * - 4
     - First read of the sector (old and new banks)
   * - 5
     - SRAM outputs registered beside the macros
   * - 6
     - Merge and XOR registered, CRC verdict ready
   * - 7
     - GF multiply registered
   * - 8
     - Output register, ``pdl_valid``

The read sequencer paces ``sec_ready`` so that a new sector completes just
before the chunk output reaches it. A sector then waits in the buffer only for
its CRC verdict.

Backpressure
~~~~~~~~~~~~

``chk_ready`` and ``pdl_ready`` are registered at the port, and the registered
stall holds every stage from the SRAM output register to the skid by its
enable. The output register itself is refilled on the live readies: its
refill, the enables of its clock gates and the ``chk_valid`` flop take
``chk_ready`` and ``pdl_ready`` in the cycle they arrive, so that the next beat
follows an accepted one without a gap. That path runs from the north input
pins through the refill logic to the gates' enable pins, within the 500 ps
input budget. The read address runs one cycle ahead of the stall, so two beats
advance after a ready falls, and a two-beat skid at the output takes them. A
stalled read repeats its address, because the SRAM model's output is unknown
after a cycle without a read. The output buffering is the output register and
two skid beats of 650 bits, instead of a skid of pipeline depth (DR-8). A
one-beat skid would have to assume a stall for two edges, which ran at 385.5
cycles a chunk.

Top
---

* Descriptor dispatch: an input register per ``dsc_`` port and a round-robin
  arbiter that picks one registered descriptor per cycle for lookup.
* Conflict tracker: 32 entries of key, slice, state (FREE, BUSY, HELD) and
  count. The key is compared with all entries in one cycle, and the entries
  are updated in that cycle, so the next lookup sees the result. Each entry
  computes one next state per cycle from every event that names it (DR-1).
* Deferred queue: strict FIFO of 128-bit descriptors in two
  ``fakeram_256x64`` macros, with a prefetched head register and a one-entry
  push buffer. The SRAM words, the buffer and the head hold at most 256
  descriptors together.
* Issue queue of four descriptors and a completion queue per slice. The
  tracker entry index travels with the descriptor on ``iss_`` and returns on
  ``done_`` (DR-2). ISSUED is sent when a descriptor enters its issue queue
  (DR-3).
* AHB-Lite slave on ``hclk`` with configuration, status and per-slice counters.
  Multi-bit values cross by request and acknowledge with held data (DR-6).

The ordering protocol was model-checked before the tracker RTL was written
(``model/``, run by ``make model``).

RTL freeze
----------

The RTL is frozen at commit 7c307ef. The last changes before it each came
from a check: the issue interface was narrowed to the fields a slice reads
after the placed-design check found its key bits untimed, ``cpl_kind`` got a
reset after the four-state reset check found it unknown, and the slice's
internal assertions wait for the reset pin after the random-start bench run
failed on them. A later RTL change needs a reason from a report, a review or
a failing test.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Reaches
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Slices, dispatch, tracker, queues, counters
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB slave and registers

``clk`` and ``hclk`` are asynchronous. Each crossing has a two-flop synchronizer
(``eca_sync``) or is qualified by one. Each crossing is bounded by
``set_max_delay -ignore_clock_latency`` of at most one destination period, with
``set_false_path -hold``. No clock group or blanket false path is used.

Each reset passes through ``eca_reset_sync`` in its own domain, for assertion
as well as release. Assertion is synchronized too, so the gates that force
valid and ready low never switch in the setup window of a neighbour's
registers. Every other flip-flop takes the synchronized reset as a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. Clock gates
(``eca_clock_gate`` over the ASAP7 ICG) are open while their domain's reset is
asserted, so the flops behind them take the reset (DR-5).

Test
----

Full scan with muxed scan flops, inserted after synthesis. Chains are
stitched by placement, hold at most 500 flops, never mix clocks and never end
on a synchronizer's first stage. Each slice has 24 chains on its own ports.
The top has 16 chains on ``clk`` and 2 on ``hclk``, and passes the slices' chains to
top-level ports. ``test_mode`` bypasses the reset synchronizers, and ``scan_en``
opens every clock gate.

Floorplan
---------

Utilization is the synthesized standard-cell area over the placeable core
area, which is the core less the macros, their halos and the channels between
them.

Slice
~~~~~

* Macro area: one ``fakeram_256x64`` is 16.72 x 42 um. With a 2 um halo it
  takes 20.72 x 46 um, so eight take 7,625 um2.
* Cell area: about 3,100 um2 at ``NUM_PARITY`` = 4 by the plan's estimate,
  and 3,221 um2 as synthesized. At 52% of the placeable area the cells need
  6,194 um2 beside the macro clusters. Each cluster is two macros wide with
  the 6 um channel and a halo (2 x 16.72 + 6 + 2 = 41.4 um) and two macros
  tall with halos (88 um), so the two take 7,293 um2. The floorplan script
  derives the core from these figures and rounds it to sites, rows and the
  M6 pitch, which gives a die of 132.9 x 105.3 um.
* Every macro origin sits on a site column, a row and an M4 track, so the
  SRAM pins land on tracks. The upper macro of each column therefore starts
  43.2 um above the lower one (the first such row above 42 um).
* Bytes 0 to 7 of every stream run on the west half and bytes 8 to 15 on the
  east half. Each half holds a cluster of four macros (its half of old A,
  old B, new A and new B). Pin edges face the slice centre, so west macros are
  mirrored (MY). A channel of at least 6 um is left wherever a pin edge faces
  another macro.
* ``sec_`` and ``old_`` pins are on the south edge in M5. ``chk_`` and ``pdl_``
  pins are on the north edge in M5, each byte's chunk bits beside its four
  delta bytes. ``clk``, ``rst_n``, ``iss_``, ``done_`` and scan are on the west edge
  in M4 and M6.
* The slice routes to M6, with power straps on M5 and M6 and its supply pins
  on M6.

Top
~~~

* Outline 332.6 x 250.0 um (1.33, wider than tall). Slice origins sit on a
  grid of 1.728 um in x (the site, M5 and M7 pitches) and 8.64 um in y (a row
  pair and the M4 and M6 pitches), so each slice's rows and pins line up with
  the top's. The 2x2 slice array with channels of 8.9 um between columns and
  7.0 um between rows is then 274.7 um wide and 217.6 um tall. North and south
  strips of about 14 um hold the stream port buffers. The west column, which
  holds dispatch, tracker, deferred queue (both macros), AHB, CDC and reset
  synchronizers, takes the rest of the 4:3 outline, 55.9 um.
* Each of the 1,820 stream nets that cross the other slice row is one
  straight M7 wire, with one fixed buffer beside the slice pin in the channel
  between the rows. Left to placement, the repeaters filled the channels and
  global routing overflowed in 10% of the die.
* ``u_slice0`` and ``u_slice1`` form the south row, ``u_slice2`` and ``u_slice3``
  the north row, all in R0. Channels between slices are plain and 10 um at
  most.
* M7 runs vertically with a 0.064 um pitch. The NoC owns every third track
  over the whole outline (one track each 0.192 um), which the top blocks. The
  south row's outputs (about 650 per slice) cross the north row on the other
  two thirds, and the north row's inputs cross the south row the same way.
* ``clk`` enters at the west edge. A balanced trunk in the channels reaches the
  clock pin at the middle of each slice's west edge.
* Power is an M8 and M9 mesh over the whole outline, stitched to the slices'
  M6 supply pins by minimum-width V6 and V7 stacks on free M7 tracks. M8
  straps are 0.36 um wide at a 1.08 um pitch, which lies over the M6 supply
  pins of both slice rows on the 8.64 um grid. No M7
  strap is drawn, because the narrowest wide M7 wire with its spacing covers a
  NoC track (DR-11).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells
     - The specification counts placed cells: about 123,000, with a slice of
       about 27,000 and a top of about 15,000. With ``NUM_PARITY`` = 4 the
       slice places about 26,000 cells (21,000 from synthesis) and the top
       about 29,000 (19,000 from synthesis, 1,820 crossing buffers and about
       8,000 port, clock tree, hold and repair cells), about 132,000 over the
       hierarchy. Taps, decaps and fillers are not counted. SRAMs 4 x 8 + 2 =
       34
   * - SRAM timing
     - Clock to output 218 ps (typical view only, derated 10%), setup and hold
       50 ps
   * - Static IR drop
     - 3% per rail in all: 1.0% inside a slice and 2.0% in the top, with 4 mW
       per active SRAM
   * - SLVT
     - At most 28% of cells at each level, LVT free
   * - Setup and hold uncertainty
     - 30 ps and 8 ps, with 5% OCV derates on cells and nets

Spare field
-----------

Release 1.2 adds clusters of spare cells to the released layouts of both
levels, so that a later fix can be made in the metal layers alone. The
spares go into sites that held only decap and filler cells. No cell of the
release moves, no pin or clock cell changes, and no wire of the release is
touched. The only new wires are the spares' tie nets. The slice's field is
in each of its four instances, since they share one layout.

Mix
~~~

The logic most likely to change is control: the register file and its
counters, the tracker and deferred-queue control, the dispatch and
completion handshakes, and the slice's state machines and stream
handshakes. Such fixes add a gate to an enable, a select or a next-state
term, or a register. The GF multipliers and CRC trees are fixed by their
algebra, so the field carries no wide XOR trees or adders. Every spare is
RVT, which keeps the SLVT share as it is.

.. list-table:: One cluster
   :header-rows: 1

   * - Type
     - Cell
     - Count
     - Use
   * - ``buf``
     - BUFx4
     - 1
     - drives a wire of the far reach below
   * - ``inv``, ``invx4``
     - INVx2, INVx4
     - 1, 1
     - polarity, select of the mux, repowering
   * - ``nand``, ``nor``
     - NAND2x1, NOR2x1
     - 2, 2
     - enable and qualifier terms
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - next-state and priority terms
   * - ``xor``, ``xnor``
     - XOR2x2, XNOR2x2
     - 1, 1
     - compares, parity, a counter bit
   * - ``mux``
     - AO22x1
     - 1
     - a 2-input multiplexer with the ``inv`` on its select
   * - ``flop``
     - DFFHQNx1
     - 2
     - a state bit or a pipeline register
   * - ``tie``
     - TIELOx1
     - 6
     - holds the inputs low

The x1 XOR and XNOR cells and the scan flop have pin and obstruction shapes
on M2 (the scan flop on five of the six M2 tracks over its width). Next to
the released wiring they found almost no free place, so the x2 gates and the
plain flop are used.

Tie-off and use
~~~~~~~~~~~~~~~

* Each tie cell heads a group of two or three spares in one row. Its net
  (``spare_cNN_low_K``) is one M2 wire along a track that no other wire uses
  there, with a V1 via down to each input and to the tie output. The wire is
  drawn by the stage itself, so the router never runs and moves nothing.
* Every input is tied low, the flops' D and clock too. Outputs stay open.
* A metal-only change takes a spare by removing the vias of its inputs from
  the tie wire (shortening the wire where the spare was the last on it) and
  drawing new wires to its pins. Nothing else on the tie net changes.
* A spare flop is no clock sink and is on no scan chain. A change clocks it
  from the nearest leaf net of the tree (``clknet_leaf_*`` of its gate, or of
  the free-running tree for a plain register). The clock-tree check then sees
  one more sink on that leaf and measures its skew, and sign-off's
  ``[frozen]`` ``clock_tree`` reports the added sink, which that change lists
  under ``except``. The flop stays out of scan, so its faults are not tested
  unless the change also cuts a chain between two neighbours and stitches it
  in, which costs two more wires.

Names
~~~~~

Cells are ``spare_cNN_TYPE_K``: the cluster number, the type of the table
above and an index within the cluster (``spare_c07_nand_1``). The tie cells
are ``spare_cNN_tie_K``. Cells and tie nets are ``dont_touch``, so no later
stage sizes or removes them. The inventory of the hand-off lists every spare
with its cell, place and tie net.

Amount and spread
~~~~~~~~~~~~~~~~~

* Grid points lie on columns at the centres of equal parts of an area, no
  wider than the pitch, and on rows from the area's lower to its upper edge.
  Each group of a cluster takes the nearest free place within half a pitch
  of its point. A point with no free place for every group is dropped.
* Slice: the whole core at a pitch of 24 um, with rows from the middle of the
  south strip (under the SRAMs) to the middle of the north strip. Points on
  the SRAM columns find places at their edges or are dropped. 23 clusters,
  506 cells, 2.0% of the slice's 25,809 placed cells.
* Top: the west column at 24 um between rows and 30 um across it, and the
  north and south port strips at 140 um along them. None stand in the
  channels between the slices. 26 clusters, 572 cells, 2.0% of the top's
  29,167.

Reach
~~~~~

A metal-only route runs its long wires on M4 and M5. ``make spare-reach-delay`` times one connection through a
spare at SS: a driver, a wire of the reach out to the spare, the spare and a
wire of the reach back to the register, against the driver joined to the
register directly. The wires have sign-off's extracted values (18.5 ohm/um,
0.150 fF/um in the slice and 0.131 in the top). The drive of the existing
gate sets most of the cost.

.. list-table:: Delay added at SS (ps)
   :header-rows: 1

   * - Connection
     - 20 um
     - 30 um
     - 40 um
     - 60 um
   * - Slice, INVx2 to NAND2x1, two wires
     - 59.6
     - 80.9
     - 101.6
     - 144.3
   * - Slice, INVx1 to NAND2x1, two wires
     - 70.1
     - 97.1
     - 124.3
     - 179.7
   * - Top, INVx2 to NAND2x1, two wires
     - 54.2
     - 73.6
     - 91.6
     - 129.0
   * - Top, spare BUFx4 beside the driver, one wire
     - 40.0
     - 43.2
     - 46.5
     - 53.5

* The reach is 30 um at both levels: every register lies within 30 um of
  every cell of a whole cluster. A spare used on a path with 81 ps to spare
  (97 ps behind an x1 driver) then still meets timing in the slice, and with
  74 ps in the top.
* Eleven port registers of the top (of ``u_issue_port3.iss_desc`` and
  ``u_done_port1.arrive_tag``) were placed in the channel between the slice
  rows, where no cluster may go. Six of them lie beyond 30 um of the
  column's clusters, up to 55 um. For the 72 registers of those two buses
  the reach is 60 um, with the spare at the column end of their wire and the
  cluster's BUFx4 driving it, which costs 54 ps. The wire into the spare is
  then as long as the released one, so this is the weakest part of the
  field.
* ``make spare-reach`` holds both final layouts to these reaches.

Margin for a spare
~~~~~~~~~~~~~~~~~~

A connection through a spare costs its reach delay once on every path
through it. ``make spare-margin`` counts, per level and clock, the register
D inputs whose setup slack at SS, on sign-off's extraction of release 1.2,
exceeds that cost (the INVx2 to NAND2x1 row, two wires). The script's worst
slack of each level equals sign-off's (90.565 and 26.105 ps).

.. list-table:: Register endpoints with room for one spare connection
   :header-rows: 1

   * - Level, clock
     - Endpoints
     - Cost at 30 / 20 um (ps)
     - Share at 30 um
     - Share at 20 um
   * - Slice, ``clk``
     - 4,786
     - 80.9 / 59.6
     - 100%
     - 100%
   * - Top, ``clk``
     - 5,708
     - 73.6 / 54.2
     - 99.0% (53 short)
     - 99.5% (24 short)
   * - Top, ``hclk``
     - 600
     - 73.6 / 54.2
     - 100%
     - 100%

The registers without room are in the top's counters (``crc_errors``,
``framing_errors``, ``chunks`` of ``u_core_regs``), ``u_tracker``'s
``entries_in_use`` and ``held`` bits, and the issue queues' ``room`` flags.
A change there needs a base-layer fix or a spare on a path with more slack
ahead of the register. The count leaves out hold, the added load on the
tapped net, and paths through two spares.

Release 1.3 register change
---------------------------

From release 1.3 on, a write to a read-only register answers ERROR and ID
reads 0x45434132 (Njombe-ECA interface, section Registers). The change is
made in metal on release 1.2's final top, with spares of its west column. No
cell is added, removed, moved or resized, and the slice stays release 1.2's.

Cone in the released netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB slave sits in the west column between x 22 and 31 um and y 136 and
150 um, with the address and data pins at the west edge near y 81 um.

* ``u_ahb_slave.error_q`` takes an AO21 (``_31603_``) of the address phase,
  the address error and the hold term. The address error is an OR4 at the
  pins, 55 um away, and both it and the address-phase net run on M5 to M7.
* The registers ``word_q[4:0]`` and ``write_q`` take ``haddr[6:2]`` and
  ``hwrite`` in an address phase, so their D nets (``_11513_`` to
  ``_11517_``, ``_19185_``) carry exactly those inputs whenever the address
  phase is high. They are short nets beside the registers, on M1 to M4.
* The inverted address phase is ``_14811_``, an INV beside the registers
  with eight loads.
* The constant 0x31 of ID is folded into the read multiplexer (OA332 and
  AO332 terms), so it cannot be changed by rewiring the multiplexer. The
  read bits 1:0 reach their registers through inverters (``_23384_``,
  ``_23425_``) from ``_10687_`` and ``_10728_``. ``_10766_`` is high
  whenever ``word_q`` is not 0: every net whose support is ``word_q`` alone
  was evaluated over all 32 values, and it is the only one of that form.

New logic
~~~~~~~~~

The error register's D input becomes its old value ORed with the new term
in an address phase. ID's two low bits flip while ``word_q`` is 0, since
0x31 becomes 0x32.

.. list-table:: Spares of cluster ``spare_c12`` (x 20 to 24, y 146 to 150 um)
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
   * - ``nor_0``, ``nor_1``
     - word bits 2:1 and 4:3 low
     - D of ``word_q[1]``, ``[2]`` and ``word_q[3]``, ``[4]``
   * - ``nand_0``
     - word bits 4:1 not all 0
     - the two NOR outputs
   * - ``inv_0``
     - word bit 0 low
     - D of ``word_q[0]``
   * - ``oai21_0``
     - not a write to a word other than CONFIG
     - ``inv_0``, ``nand_0``, D of ``write_q``
   * - ``invx4_0``
     - old error D inverted
     - ``_19193_``
   * - ``oai22_0``
     - new error D, to ``error_q``
     - ``_14811_``, ``oai21_0``, ``invx4_0`` twice
   * - ``xnor_0``
     - read bit 0 flipped for ID, to ``_23384_``
     - ``_10687_``, ``_10766_``
   * - ``mux_0`` (AO22)
     - read bit 1 flipped for ID, to ``_23425_``
     - ``_10728_``, ``_10766_``, B inputs left on the tie

All the change fits into one cluster, 2 to 11 um from the registers, and
every part of it is made with the field's cells. No base-layer change is
needed.

Wires and layers
~~~~~~~~~~~~~~~~

* 19 tie vias (V1) are removed from the six tie nets of ``spare_c12``, and
  each tie wire is cut back on M2 to the pins that stay.
* 31 pins move. 9 nets are new. 3 nets that lose a pin (``_19193_``,
  ``_10687_``, ``_10728_``) are drawn again whole. The 8 nets that only
  gain a pin keep their wires, and a branch runs from the new pin to the
  nearest point of the old wire. 26 nets change in all, with the tie nets.
* New wires run on M2 and M3 only, so the change needs the V1, M2, V2 and M3
  masks. M1, V3 and everything above stay as they are, and no M7 wire is
  touched. A V1 via's landing on M1 lies inside the cell's pin, so M1
  keeps its drawn shape. Sign-off's ``[frozen]`` counts such a via as an M1
  change, so M1 is not on its list of untouched layers.

Delay
~~~~~

Every changed path is on ``hclk`` (2.5 ns), whose worst setup slack at SS is
964 ps in release 1.2. From the reach table, each stage with wires of about
10 um costs 35 to 45 ps. The error path gains four stages, 140 to 180 ps,
and the read bits one stage, 35 to 45 ps. No ``clk`` path changes, so the
top's +26.1 ps stands. The added delay can only help hold.

The 1.1 GHz grade
-----------------

Release 1.4 is a grade of the whole design with ``clk`` at 909 ps. Function,
registers, bench, outline, signal and supply pins, slice places, channels,
NoC tracks, straps, spare field, scan chains and clock gating are those of
release 1.3. The port budgets stay in ns (south 400 ps, west 450 ps, north
500 ps, AHB 1.0 ns), so the grade takes no time from the chip, and each
active SRAM is counted at 4.4 mW. The static drop is split 0.9% in a slice
and 2.1% in the top. Releases 1.0 to 1.3 stay the 1.0 GHz grade and are
built and signed off as before.

The grade has its own RTL tree (``rtl_1100``), constraints
(``constraints/*_1100.sdc``), design files and sign-off configurations. Its
layouts are the release flow run again in ``build/grade_1100`` by ``make
grade-layouts``, with ``flow/LEVEL/settings_1100.tcl`` read after the level
settings. The slice keeps release 1.0's core of 130.788 x 103.140 um, which
fixes the top's outline and slice places as well. The slice's ``iss_`` and
``done_`` budgets are half the new cycle (455 ps), and ``scan_in`` keeps
650 ps, the top's 450 ps plus its wire to the slice's west edge.

Starting point
~~~~~~~~~~~~~~

We first timed release 1.3's layouts (release 1.2's slice, release 1.3's top)
at 909 ps with the grade's constraints, on the parasitics that sign-off
extracted for runs ``eca_slice_spares`` and ``eca_top_eco2`` (``make
grade-baseline``). A class holds the failing endpoints of one kind. A path
between registers counts under the unit of its endpoint.

.. list-table:: Release 1.3's layouts at 909 ps, setup at SS
   :header-rows: 1

   * - Level, class
     - Failing
     - Worst (ps)
     - Worst path
   * - Top, registers in ``u_core_regs``
     - 32
     - -64.9
     - ``failed_sectors[3]`` to ``crc_errors[31]`` of slice 3, the
       saturating add of ECO 1
   * - Top, registers in ``u_tracker``
     - 54
     - -60.8
     - entry ``held`` to ``entries_in_use[4]`` (32-entry count), and the
       deferred queue's ``write_pointer`` to entry ``held`` (-47.7)
   * - Top, top-slice crossings
     - 8
     - -57.9
     - ``pdl_ready[1]`` to ``u_slice1``. South-row slices -54.5 to -57.9,
       north row -29.8 to -30.2, all eight on ``chk_ready`` and ``pdl_ready``
   * - Top, port to register
     - 38
     - -40.5
     - ``cpl_ready[3]`` to ``u_issue_queue3.room_two``, and all four
       ``cpl_ready`` into the completion queues
   * - Top, registers in ``u_issue_queue0``
     - 2
     - -25.3
     - entry ``held`` through the deferred head's release to ``room``
   * - Top, registers in ``u_defer_queue``
     - 1
     - -18.2
     - the same release to ``occupancy[8]``
   * - Slice, scan port in the functional mode
     - 1
     - -0.4
     - ``scan_in[16]`` to ``u_control.done_entry[2]`` (SI) at 650 ps
   * - Slice, registers in ``u_aligner`` and clock-gate enables
     - 0
     - +12.0, +12.1
     - the CRC step, and the output gates' enables from the live readies

No failing endpoint is an SRAM pin or a clock-gate enable, and no hold check
fails at FF (slice +9.3 ps, top +9.9 ps).

Fixes by class
~~~~~~~~~~~~~~

Every class is a path that the 1.0 GHz layouts closed with the repairs
stopping once it met, or that ECO 1 added to a placed column, so we take
the cheapest fix first and judge it after placement and global routing.

* Layout at the grade's period. Synthesis and every repair stage aim at
  909 ps, so gates on these paths are sized and moved to Vt flavours by
  slack. ECO 1's saturating counters become a synthesized 33-bit add next to
  their registers instead of 393 gates added to a placed column. We
  expected this alone to recover the counters and most of the tracker and
  queue paths, 40 to 70 ps, for a few points of SLVT.
* Slice clock. The crossings count from the top's mean register arrival.
  The clock-tree stage lines the slices' registers up with the top's on
  global routes, and the routed layout drifts from that estimate (58 ps in
  the grade's second run, 26 ps in release 1.0). The grade's routed ECO
  stage therefore weighs the delay cells in front of the top's register
  tree again and takes out as many as bring the worst stream input into a
  slice and the worst output from one closest, 27 ps a cell.
* Crossings. The ``chk_ready`` and ``pdl_ready`` inputs already have
  fast crossing buffers (``BUFx12f`` SLVT) within 3 um of each slice pin.
  The cheap part left is the slice's own path from the pin to its registers
  and gates, which its layout closes at 909 ps. If that is not enough, the
  next step is to take the output register's refill off the live readies,
  150 ps or more. That moves the cycle in which a beat leaves after a ready
  rises, so the skid and the interface specification would change with it.
* Ports. ``cpl_ready`` drives the completion queue's pop and the issue
  queue's ``room``. The fix after sizing is a registered pop (``room``
  computed a cycle later, which only lowers throughput when an issue
  queue is full), about 100 ps.
* Tracker. ``entries_in_use`` feeds only STATUS through the snapshot, so
  its count can take two cycles (four partial counts of eight entries
  registered first), about 150 ps, with no change seen at the ports. The
  deferred queue's ``stored`` flag can be registered from the next pointers,
  which takes the 9-bit compare off the lookup cycle, about 60 ps, and
  changes no cycle.
* Clock. Useful skew at the tracker and counter registers, up to the 30 ps
  that the builder may spend, would cost the ports' skew budget.
* Vt. SLVT is capped at 28% of the cells at each level. Release 1.3 uses
  0.2% (slice) and 4.7% (top), so there is room. Each SLVT swap costs hold
  at FF and leakage at every corner.

The layout at the grade's period and the slice clock's second weighing
closed every class at both levels, so no RTL change was made. The RTL tree
is release 1.3's sources unchanged, and the RTL fixes above stay as the next
step should margin be needed later.

Result
~~~~~~

Run release-1.4 (``make grade-classes`` on the sign-off parasitics of runs
``eca_slice_1100`` and ``eca_top_1100``) lists no failing endpoint at either
level. The worst of each class that comes within 100 ps:

.. list-table:: The grade at 909 ps, setup at SS and hold at FF
   :header-rows: 1

   * - Level, class
     - Release 1.3's layouts
     - Grade
   * - Top, registers in ``u_core_regs``
     - -64.9 ps (32 failing)
     - +97.3 ps
   * - Top, registers in ``u_tracker``, ``u_issue_queue0``, ``u_defer_queue``
     - -60.8, -25.3, -18.2 ps
     - more than +100 ps
   * - Top, top-slice crossings
     - -57.9 ps (8 failing)
     - +19.2 ps (``pdl_ready[1]``)
   * - Top, port to register
     - -40.5 ps (38 failing)
     - +14.6 ps (``cpl_ready[0]`` to ``u_issue_queue0.room_two``)
   * - Top, scan ports in the functional mode
     - +10.4 ps
     - +63.5 ps
   * - Top, hold at FF
     - +9.9 ps
     - +9.7 ps
   * - Slice, scan port in the functional mode
     - -0.4 ps (1 failing)
     - +35.7 ps
   * - Slice, ``u_aligner`` and clock-gate enables
     - +12.0, +12.1 ps
     - +52.2, +83.1 ps
   * - Slice, hold at FF
     - +9.3 ps
     - +2.9 ps (``scan_in[15]`` into a scan input)

Sign-off gives the slice +34.8 ps of setup and +2.7 ps of hold, and the top
+14.5 ps and +9.8 ps. Flat timing over the hierarchy gives +15.1 ps and
+9.4 ps. SLVT is 1.2% of the slice's placed cells (0.2% in release 1.2)
and 9.2% of the top's (4.7% in release 1.3), far inside the 28% cap. The
slice's leakage at TT stays at 1.04 mW, and the top's own rises from 0.29 to
0.31 mW. The top's power on the workload is 343.2 mW against 312.5 mW at
1.0 GHz. The 34 SRAMs' fixed 4.4 mW each make 149.6 mW of it and their
clock pins 100.5 mW, the four slices' standard cells 73.4 mW and the top's
own 13.9 mW (section Power recovery on the grade). Its static drop is
2.067% on ``VDD`` and 2.046% on ``VSS`` of the 2.1% allowed. The M8 straps
were not strengthened. With the slice's 0.584% and 0.563%, the hierarchy
drops 2.651% and 2.609% of the 3%.

The grade slice starts at 53.0% of the placeable area, 0.3 points over
release 1.0's 52.7% and just past the floorplan check's one point around
52%.
The outline is release 1.0's, and synthesis for 909 ps holds 0.7% more
cell area. This stands as an open item.

Power recovery on the grade
---------------------------

Release 1.5 is a low-power revision of the 1.1 GHz grade. On the workload
a slice may draw 75.0 mW and the whole block, slices and SRAMs included,
326.0 mW, against release 1.4's 78.58 and 343.17 mW. Function, registers,
every cycle figure at the ports, the 909 ps clock, the bench, the outline,
signal and supply pins, slice places and port budgets are release 1.4's.
Power is measured as in every release: the functional mode at TT, over the
whole workload run (``test=workload``, 4,446.8 ns) from 0 ns, with each
SRAM at the kit's Liberty view plus 4.4 mW, and each slice at the top
counted with its own run's power.

The revision has its own RTL tree (``rtl_1100lp``), design files and
sign-off configurations (``eca_slice_1100lp``, ``eca_top_1100lp``), and
keeps the grade's constraints. ``make lp-layouts`` runs the grade's flow
in ``build/grade_1100lp`` with ``flow/LEVEL/settings_1100lp.tcl``.

Starting point
~~~~~~~~~~~~~~

The power runs of release 1.4's layouts (runs lp-base-slice and
lp-base-top), broken down by ``scripts/power_breakdown.py``, give these
classes. The top's own run counts its standard cells and its two SRAMs,
and the four slices come on top with 78.58 mW each.

.. list-table:: Release 1.4 on the workload at TT (mW)
   :header-rows: 1

   * - Class
     - Slice
     - Top, own
     - Block
   * - SRAMs, fixed 4.4 mW each
     - 35.20
     - 8.80
     - 149.60
   * - SRAM clock pins
     - 23.65
     - 5.91
     - 100.50
   * - SRAM data pins and output nets
     - 0.35
     - 0.00
     - 1.39
   * - SRAM leakage
     - 1.03
     - 0.26
     - 4.38
   * - Clock tree buffers and gates
     - 2.36
     - 1.62
     - 11.06
   * - Registers
     - 7.76
     - 2.65
     - 33.68
   * - Hold buffers
     - 0.99
     - 1.15
     - 5.13
   * - Port buffers
     - 0.63
     - 1.06
     - 3.56
   * - Stream repeaters between edge pins and slices
     - 
     - 5.25
     - 5.25
   * - Logic (delta array, aligner, output stage, merge, tracker, deferred
       queue and the rest)
     - 6.61
     - 2.15
     - 28.61
   * - Total
     - 78.58
     - 28.84
     - 343.17

The SRAM's view charges 1.345 pJ on each clock edge and nothing on its
data pins that the power analysis counts, so an SRAM draws 2.96 mW at
1.1 GHz whatever it does, and write data that reaches a bank that is not
written costs only the wire. The eight slice SRAMs have ``ce_in`` high for
83.8% of the workload and the deferred queue's two for none of it, because
the workload's keys never conflict. In the steady state a bank is enabled
for 256 of the 261 cycles of a chunk (98%), so nearly all of a gated
clock's saving comes from the workload's first and last chunks. The
steady-state figures over one chunk period (``make power-window``) are
given beside the workload's in the result.

The top's run gives the slice instances, and the nets that they drive, no
power at all, so nothing is counted twice there (design review PR-3). Each
slice's own run charges 4 fF on each of its output pins.

Fixes by class
~~~~~~~~~~~~~~

.. list-table:: Fixes weighed, with the estimate from the starting point
   :header-rows: 1

   * - Class
     - Fix
     - Estimate
     - Cost
     - Taken
   * - Slice SRAM clock pins (23.65 mW)
     - A clock gate for each SRAM in its wrapper, opened by the bank's
       registered port enable, which is ``ce_in``
     - -3.8 mW a slice (16.2% of the edges)
     - Eight ICGx5 in place of the SRAM buffers, fed a tree level higher,
       so the register tree is built as before. Slice setup +34.8 to
       +34.0 ps, hold at FF +2.7 to +10.3 ps (with the ECO's margin), no
       change of the synthesized area at 0.01%
     - Yes
   * - Deferred queue SRAM clock pins (5.91 mW)
     - The same gate, opened while the occupancy register counts a
       descriptor, which covers every cycle with ``ce_in`` high
     - -5.9 mW
     - A nine-input OR from the occupancy register into two gates. Top
       setup +14.5 to +34.4 ps and hold +9.8 to +10.4 ps on its new layout
     - Yes
   * - Write data into banks that are not written
     - Hold each bank's inputs, by a data register per bank or gates in
       front of its pins
     - under -0.2 mW (net switching of one branch)
     - 256 to 512 cells a slice, 8 to 16 um2 more at the start
     - No
   * - Registers left free by the workload
     - Clock gates on the remaining free-running groups
     - under -0.3 mW (the wide groups are gated already, and the workload
       is idle for 16% of its cycles)
     - Gates, enables near the ready inputs
     - No
   * - Clock tree
     - Fewer or smaller buffers
     - about -0.3 mW
     - Skew and port-register latency that the crossings rest on
     - No
   * - Sizing and Vt
     - Power recovery by the repair on global routes
     - Leakage of the standard cells is 0.01 mW at TT; the trial on the
       slice gave back its sizing and added 919 hold buffers
     - Hold buffers
     - No
   * - Hold buffers (0.99 mW a slice)
     - Hold cells with more delay for their power
     - not measured (the trial's repair also put them on ports)
     - Flow change at every hold repair
     - No
   * - Switching of the busiest nets (8.2 mW a slice)
     - Power-aware placement
     - under -0.5 mW, as the wide buses run between units whose places
       the floorplan fixes
     - Timing-driven placement traded away
     - No
   * - Stream repeaters of the top (5.25 mW)
     - Fewer or weaker repeaters
     - under -1 mW
     - The 400 and 500 ps stream budgets across the slice rows
     - No

The slice's thin hold was mended first, at its cause. ``scan_in[15]``
enters with no input delay into a scan input, and routing had taken 7 ps of
the 10 ps that the clock-tree stage left, while the routed ECO repaired hold
only to zero. The ECO now keeps the same 10 ps on the revision's slice
(``eco_hold_margin``).

Result
~~~~~~

Sign-off of the revision (run lp-signoff-2, with the sector CRC of the next
section) gives both levels SIGNOFF PASS with the power goals met. Run
lp-signoff-1, before that change, gave 74.69 mW a slice and 321.01 mW.

.. list-table:: Release 1.4 against release 1.5 (sign-off on the workload)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Slice power (standard cells)
     - 78.58 mW (18.36)
     - 74.38 mW (18.01)
   * - Slice SRAM clock pins
     - 23.65 mW
     - 19.82 mW
   * - Slice over one steady chunk period
     - 80.84 mW
     - 80.01 mW
   * - Top's own power (standard cells)
     - 28.84 mW (13.87)
     - 22.38 mW (13.32)
   * - Block power
     - 343.17 mW
     - 319.90 mW
   * - Slice setup at SS, hold at FF
     - +34.8 ps, +2.7 ps
     - +35.9 ps, +10.4 ps
   * - Top setup at SS, hold at FF
     - +14.5 ps, +9.8 ps
     - +28.9 ps, +7.6 ps
   * - Flat timing, setup and hold
     - +15.1 ps, +9.4 ps
     - +13.3 ps, +10.0 ps
   * - Placed cells, SLVT share
     - slice 26,756, 1.2%; top 31,690, 9.2%
     - slice 26,285, 1.0%; top 29,913, 6.4%
   * - Static drop, ``VDD`` and ``VSS``
     - slice 0.584%, 0.563%; top 2.067%, 2.046%
     - slice 0.744%, 0.667%; top 1.957%, 1.937%
   * - Start utilization of the slice
     - 53.0%
     - 51.7%

The slices save 3.83 mW each on their SRAM clock pins and 0.46 mW each in
their logic, most of it from the smaller sector CRC, and the top saves
5.91 mW on the deferred queue's SRAM clocks, so the block draws 23.27 mW
less. The SRAMs' fixed share (149.6 mW) is untouched and is now 46.8% of
the block. The slice's static drop rose from 0.548% to 0.744% on the new
placement, whose worst cell sits near the south-east corner at (131.5,
7.8) um. It is within the 0.9% allowed, and 2.701% added to the top's of
the 3%.

Start utilization
~~~~~~~~~~~~~~~~~

Release 1.4 and the first layouts of the revision started the slice at
53.04% of the placeable area (3,242.5 um2 of cells), against 52% +-1
point. The cause was the sector CRC. It took a full beat through one XOR
matrix of 128 data bits and a half beat through a second one of 64, and at
909 ps both lay on the slice's longest paths, from the skid select and the
parser's phase through the beat to ``u_aligner.u_crc.state``. Synthesis
then maps the trees with two-input XOR gates where full adders would do.
Synthesis trials (not committed) showed how much it spends there:

* With the CRC state's endpoints out of timing the slice came to 3,200 um2
  under every seed tried (0 to 3).
* A budget of 1,010 ps on those endpoints still gave 3,233 to 3,246 um2,
  and 1,100 ps gave 3,216 to 3,230 um2. Synthesis fills whatever budget the
  trees get.
* Eight or sixteen copies of the skid select, and a registered half-beat
  select (+28 ps on the estimate's CRC paths), gave 3,241 to 3,266 um2.
* Release 1.4's CRC gave 3,242.5 to 3,254.6 um2 over seeds 0 to 5.

We took the half-beat matrix away. A half beat now enters the full-beat
matrix with the other half of the beat at zero. The high half starts a
sector, and the eight zero bytes ahead of it are undone by a preset wound
back over 64 zero bits, which is a constant. The low half ends a sector,
and the eight zero bytes after it leave the state advanced by the
zero-data step, so the trailer is advanced by the same step when it is
taken and the compare stays exact. The selects still come from the
parser's phase and beat count, and the cycle timing, the verdicts and the
ports are unchanged. ``make crc-half-beats`` runs the new CRC beside
release 1.4's and a serial CRC-32C over 4,000 sectors, and ``make
crc-half-beats-refuses`` shows two faulty copies failing.

The slice now synthesizes to 3,162.9 um2 and starts at 51.7% (51.74%),
and seeds 1 to 5 gave 3,163.2 to 3,165.3 um2, so the figure no longer
rests on synthesis's spread. It has 397 fewer synthesized cells (20,810)
and 485 fewer placed ones (26,285), and its standard cells draw 0.30 mW
less (18.01 against 18.31 mW, runs lp-signoff-2 and lp-signoff-1). Sign-off's compare of the netlist with the RTL leaves the
CRC's state and trailer (67 of 15,647 compare points) to random runs, so
``make lp-equiv-slice-synth`` proves the synthesized slice against the RTL
without pairing its registers. A CRC over the write register's aligned
beats was also tried. It gave 3,048 um2 (49.9%), below the band, needed the
verdicts a cycle later and no longer checks over half beats, as the
slice's data flow above has it, so it was not taken.

Status reads in a core reset
----------------------------

Releases 1.6 and 1.7 change one behaviour of the AHB slave. Up to release
1.5 a read of STATUS, DEFER_HWM or a counter waited for a valid snapshot,
and the snapshot flag is cleared while the synchronized ``core_up`` is low,
so a read issued in a core reset held ``ahb_hreadyout`` low until the first
snapshot after the reset, for the whole reset. The interface sets no
maximum on a core reset, and a master that releases ``rst_n`` over the same
AHB-Lite layer would never get the bus back. The AMBA AHB-Lite
specification asks a slave for at most 16 wait states.

Now such a read is performed while the synchronized ``core_up`` is low, and
reads 0, which is the value of every status register in the core during
its reset (Njombe-ECA interface, section Registers). The perform term takes
``snapshot_valid || !core_up_sync`` in place of ``snapshot_valid``, and the
read data register takes 0 for a word from STATUS on while
``snapshot_valid`` is low. A read performed with the flag low is one in a
core reset, because the flag gates every other one, so the zero needs no
second reset term. The read then completes after one wait state, as a read
of ID does.

The window follows from the crossing. ``rst_n`` reaches the core's logic at
the second ``clk`` edge, ``core_up`` falls at the third, and the ``hclk``
synchronizer passes it two edges later, with the snapshot flag cleared one
edge after that. That is at most 3 ``clk`` and 4 ``hclk`` periods, 13 ns at
1.0 GHz and 400 MHz, so every read whose data phase starts 20 ns after
``rst_n`` falls reads 0. After the reset, reads still complete with 0 until the synchronized
``core_up`` rises, which is right because the core's registers start from
0. ``core_up`` rises at the third ``clk`` edge and the core starts a
snapshot at once, because both handshake ends were idled by the reset. The request crosses in two ``hclk`` edges and
is captured at the third, so a read waits at most about 12 ns, within the
40 ns that the interface allows.

Both parts that are handed over take the change as ECO 3, one RTL patch
(``eco/eco3/registers.patch``) made on two final tops by one script
(``eco/eco3/status_reads.tcl``): release 1.6 on release 1.5's top and
release 1.7 on release 1.3's top. Releases 1.3 and 1.5 stay as they are
built and carry the fault.

Gates
~~~~~

In both netlists the snapshot flag's register drives an inverter whose
output reaches the flag's own next state (an AO32) and the perform term (an
AO221 in release 1.3's top, three inputs of an AO331 in release 1.5's). The
script finds those loads through buffers and inverters, leaves the one that
makes the flag's next state, and moves the others to the new term.

.. list-table:: Cells of ECO 3, all RVT
   :header-rows: 1

   * - Cells
     - Function
     - Inputs
   * - INVx1, OR2x2
     - ``status_ready``, the flag ORed with the core in reset
     - flag register's QN, ``u_core_up_sync`` second stage's QN
   * - NAND4xp25
     - a word from STATUS on
     - QN of ``word_q[4:1]``
   * - NAND2xp5
     - ``keep``, low for such a word without a valid snapshot
     - the NAND4, flag register's QN
   * - 4 BUFx2
     - ``keep`` for eight data registers each
     - ``keep``
   * - 32 AND2x2
     - data ANDed with ``keep``, at each ``ahb_hrdata`` register's D pin
     - old D net, a ``keep`` buffer

The 40 cells go into free sites beside their registers in the west column,
79 nets change, and no cell, pin, port or clock cell moves. A read bit
needs an AND function of its own, 32 in all, and a spare cluster holds two
or three (its AO22, and a NAND2 or NOR2 with an inverter), so the change
would use more than ten clusters of the west column. New cells in free
sites, as in ECO 1, keep the spare field whole for later changes.
Every changed path is on ``hclk`` (2.5 ns), with more than 900 ps of setup
slack at SS, so no ``clk`` path and no figure of the ``clk`` tree changes.
