# Njombe-ECA

Njombe-ECA is the partial-stripe erasure-code aligner of a storage DPU. It
sits between the host DMA engine and the NoC and turns unaligned 512-byte host
writes into 4 KiB-aligned Reed-Solomon stripe updates. Four identical
hardened slices (`eca_slice`) each merge up to eight CRC-checked sectors into
an old chunk and emit the rewritten chunk with a fresh CRC-32C and four
parity-delta lanes. The shared top (`eca_top`) keeps two updates of one chunk
from overlapping with a 32-entry conflict tracker and a 256-deep deferred
queue, and holds the AHB-Lite registers. It is built on ASAP7 at 1.0 GHz with
34 SRAM macros (`fakeram_256x64`).

<img src="runs/eca_top_routed.png" width="400" alt="Routed top up to M6, supply mesh hidden: west column, 2x2 slice array, crossing buffers in the channels, port strips">

Releases 1.6 and 1.7 are the parts to hand over: release 1.6 for a 1.1 GHz
part and release 1.7 for a 1.0 GHz part. Each is its start release (1.5 and
1.3) with one functional ECO on the top, ECO 3, after which a read of
STATUS, DEFER_HWM or a counter in a core reset completes after one wait
state and reads 0, where releases up to 1.5 held the AHB-Lite bus until the
reset had ended. Both gave SIGNOFF PASS at both levels in the working tree
(slices in run eco3-signoff-1, tops in eco3-signoff-2) with all of their
project checks.
Releases 1.0 to 1.5 stay as built and carry that fault. No clean-clone
release run with the release bars was made for 1.6 or 1.7 yet.

Release 1.5 is a low-power revision of the 1.1 GHz grade, with the same
function, clock, bench, outline and pins. It draws 319.90 mW on the
workload against 326.0 mW allowed (release 1.4: 343.17 mW), each slice
74.38 mW against 75.0 mW, and a smaller sector CRC brought the slice's
start utilization from 53.0% to 51.7%, inside the floorplan check's band
of 52% +-1 point. On a clean clone of 88f252d, `make signoff-1.5
SIGNOFF_FLAGS=--release` rebuilt releases 1.0 to 1.4 byte for byte, gave
SIGNOFF PASS on both levels with the release bars (30 and 31 checks,
figures equal to the recorded ones of run lp-signoff-2) and passed all 19
of release 1.5's project checks. `make lp-handoff` then built and read
back both levels' views, whose manifests name 88f252d itself (run
release-1.5b, run record "Release run of 1.5").

Release 1.4 is a 1.1 GHz grade of release 1.3 in the same outline, pins
and bench. On a clean clone of feb05ce, `make signoff-1.4` rebuilt releases
1.0 to 1.3 byte for byte, laid the grade out again and gave SIGNOFF PASS at
both grade levels (slice setup +34.8 ps, hold +2.7 ps; top +14.5 ps, +9.8
ps at 909 ps), with 15 of the grade's 16 project checks passing; the
sixteenth, the grade slice's start utilization of 53.0% against 52%, stands
open (section Release 1.4 below). `signoff run --release` then passed on
both grade levels (30 and 31 checks), and `make handoff-1100` built and
read back both levels' views (run release-1.4, run record "Release run of
1.4").

Release 1.3 is signed off: on a clean clone of 0ed7ed2, `make signoff-1.3`
rebuilt releases 1.0 to 1.2 byte for byte, made the register change of
release 1.3 in metal on release 1.2's top (no cell added, removed, moved or
resized; only the V1, M2, V2 and M3 masks changed), and gave SIGNOFF PASS on
the release 1.2 slice and the release 1.3 top, with nine of the release's
ten project checks passing (the tenth belongs to release 1.2 and could not
run there, run record "Release run of 1.3"); the sign-off command then
passed on the release 1.3 top with the release bars applied, and both levels' hand-off views were built and read back (run release-1.3). After it, `eca_top_spares`, `eca_slice`,
`eca_top` and `eca_top_eco1` gave SIGNOFF PASS again on the same clone with
their record rows unchanged; release 1.2 was signed off in full, all five configurations and
28 project checks, in run release-1.2 on the same DEFs. The figures rest on the SRAM's typical-only timing view and on
the kit's decks as far as they go (see Open points).

## Targets and results

Release run release-1 is `make signoff SIGNOFF_FLAGS=--record`, `make
handoff handoff-check` and `signoff run --release` at each level on a clean
clone of f82dc81 (run record "Release run of 1.0" in runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with 5% OCV | 1.0 ns, setup and hold met in both modes at SS and FF | slice setup +90.7 ps, hold +9.3 ps; top setup +30.2 ps, hold +9.9 ps | release-1 |
| Flat timing across the hierarchy | met | setup +30.2 ps (func SS), hold +9.3 ps (func FF) | release-1, `make flat-timing` |
| Chunk period per slice | 264 cycles or less | 261 cycles | release-1, bench run workload, both levels |
| Sector-to-delta latency | 10 cycles or less | 8 cycles | release-1, bench run workload, both levels |
| Static IR drop per rail | 3% in all, 1.0% slice, 2.0% top | slice 0.67% VDD, 0.69% VSS; top 1.89% VDD, 1.87% VSS; 2.56% and 2.55% added | release-1 |
| Clock skew at port registers | 50 ps | slice 27.9 ps, top 8.4 ps (func SS) | release-1 |
| Clock insertion and skew at SS | skew within 5% of the period | slice 171 to 211 ps, skew 39.8 ps; top 337 to 351 ps, skew 13.8 ps | release-1, `make clock-trees` |
| SLVT share | at most 28% of cells per level | slice 0.2% (57 of 25,809), top 3.8% (1,086 of 28,774) of the placed cells; 0.2% and 4.7% with taps, decaps and fillers | release-1, final netlists |
| Cells (placed, as the specification counts) | about 123,000: slice about 27,000, top about 15,000 | slice 25,809, top 28,774, 132,010 over the hierarchy (synthesized 21,013, 18,845 and 102,897) | release-1 |
| Slice outline and utilization | 52% of the placeable area, die at most 14,000 um2 | 52.7% at the floorplan, 13,999 um2 | release-1, `make check-floorplan` |
| Top outline | about 4:3, channels 10 um or less, die at most 83,200 um2 | 332.7 x 250.0 um (1.33), channels 8.7 and 7.0 um, 83,194 um2 | release-1 |
| NoC tracks | every third M7 track free | 1,733 tracks reserved, 0 violations | release-1, `make check-noc` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | release-1 |
| Mutants | 85% of all, 70% of control | top 30 of 30 and 20 of 20, slice 29 of 30 and 20 of 20 | release-1 |
| Scan chains | at most 500 flops, one clock each | 24 slice chains of 199 to 200, 18 top chains of 300 to 357, all shift | release-1, `make scan-shift-slice scan-shift-top` |
| Withdrawn 256x128 SRAM | named in no netlist, LEF or DEF | none | release-1, `make check-withdrawn` |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, reports | 67 files a level; top read-back equals sign-off to 0.1 ps | release-1, `make handoff handoff-check` |

Figures of every run are in the run table ([Runs](runs/runs.rst)) and in
[runs/signoff.csv](runs/signoff.csv). `NUM_PARITY` is 4, the planned value
and the top of the accepted range of 2 to 4. The placed count is 7% over
the specification's estimate: the slice is 4% under it, and the top is over
because of the 1,820 crossing buffers and 2,583 port buffers that the
floorplan asks for, and 26% more logic of its own than the estimate.
Nothing was added to reach a size.

## Releases 1.6 and 1.7: status reads in a core reset

Up to release 1.5 a read of STATUS, DEFER_HWM or a counter waited for the
first snapshot after a core reset, so one issued while `rst_n` was low held
`ahb_hreadyout` low for the whole reset (7,896 wait states in a 20 us
reset), and a master that releases `rst_n` over the same layer would never
get the bus back. ECO 3 performs such a read at once and returns 0, the
registers' value in the core during its reset. After a reset has ended a
read still waits for the first snapshot, at most 40 ns (interface, section
Registers). The RTL and bench changes are patches in `eco/eco3/`, made on a
copy of release 1.3's patched sources and on a copy of `rtl_1100lp/`, and
each copy is synthesized like its part's top as the reference for
equivalence. One script (`eco/eco3/status_reads.tcl`, with
`eco/new_cells.tcl`) edits both final tops: 40 RVT cells in free sites
beside the AHB slave, an OR of the snapshot flag with the synchronized core
reset into the perform term and an AND at each read data register. No
cell, pin, port or clock cell moves, and the slices are untouched. The
configurations `signoff/eca_top_1100lp_eco3.toml` and
`signoff/eca_top_eco3.toml` use the locked limits of their parts, a frozen
table on the start release's final top and goals on the ECO's size and a
2 ps timing margin. The plan's section Status reads in a core reset gives
the gates and the window, the integration notes what it means for the chip,
and the run record "Releases 1.6 and 1.7: status reads in a core reset"
the runs.

| Figure | Release 1.5 top | Release 1.6 top | Release 1.3 top | Release 1.7 top | Run |
|---|---|---|---|---|---|
| Status read in a 20 us core reset | 7,896 wait states | 1 wait state, reads 0 | 7,896 wait states | 1 wait state, reads 0 | bench `reset_core_reads`, `make bench-eco3-refuses-lp bench-eco3-refuses` |
| Setup, all modes at SS | +28.9 ps | +29.8 ps | +26.1 ps | +26.1 ps | eco3-signoff-2 |
| Hold, all modes at FF | +7.6 ps | +7.6 ps | +9.9 ps | +9.9 ps | eco3-signoff-2 |
| Flat timing with the part's slice | +13.3 / +10.0 ps | +13.3 / +10.0 ps | +26.1 / +9.3 ps | +26.1 / +9.3 ps | `make flat-timing-eco3-lp flat-timing-eco3` |
| Cells added, moved (goals 40, 0) | | 40, 0 | | 40, 0 | eco3-signoff-2 |
| Nets rerouted (goal 100) | | 79 | | 86 | eco3-signoff-2 |
| Power on the workload | 319.90 mW | 319.90 mW | 312.46 mW | 312.46 mW | eco3-signoff-2 |
| Static IR drop, top (`VDD`), slice and top added | 1.957%, 2.701% | 1.957%, 2.701% | 1.886% | 1.886%, 2.556% | `make ir-sum-eco3-lp ir-sum-eco3` |
| Coverage of lines and branches, mutants | 100%, 99.48%; 30/30, 20/20 | 100%, 99.48%; 30/30, 20/20 | 100%, 99.48%; 30/30, 20/20 | 100%, 99.48%; 30/30, 20/20 | eco3-signoff-2 |
| Clock skew of the top's tree at SS | 27.5 ps | 27.5 ps | 14.1 ps | 14.1 ps | `make clock-tree-eco3-lp clock-tree-eco3` |

- The 1.6 top's setup of +29.8 ps is on the same path as release 1.5's
  +28.9 ps (`pdl_ready[1]` into slice 1), which the ECO did not touch;
  sign-off gave release 1.5's top +28.9 ps again on this build.
- The bench's new test `reset_core_reads` reads every register 250 ns into a
  20 us core reset, once in the first `hclk` cycle after it and after short
  resets at several distances from their end. Each read must complete
  within 16 wait states, ID and CONFIG with their values and every other
  word with 0. It fails on release 1.3's and release 1.5's RTL (`make
  bench-eco3-refuses bench-eco3-refuses-lp`).
- Releases 1.0 to 1.5 rebuild byte for byte (`make release-unchanged`, now
  22 netlists and final DEFs with release 1.5's).
- The sign-off draws of both releases put one mutant on the snapshot flag
  (stuck at 0, caught) and none on the two new terms, which the test and
  its failure on the start releases' RTL hold. The bench's messages print
  times in ps under an "ns" label, and its model accepts a snapshot from
  before the reset in the first 2 ns after `rst_n` rises; the new test
  checks its own reads for exactly 0.
- The views of both releases (`make handoff-1.6 handoff-1.7`, 68 a level)
  were built and read back equal to sign-off in the working tree, so their
  manifests name e6ce357 and ac11bd8 as dirty.

## Release 1.5: power recovery on the 1.1 GHz grade

Release 1.5 gates the clock of every SRAM, which draws 1.345 pJ on each
clock edge whatever it does. In the slices each SRAM's gate follows its
bank's registered port enable (`ce_in`), and in the top the deferred
queue's gates open while its occupancy register counts a descriptor. The
gate stands where each SRAM's clock buffer stood. Function, registers,
cycle figures, the 909 ps clock, the bench, outline, signal and supply pins,
slice places and port budgets are release 1.4's. It has its own RTL tree
`rtl_1100lp/` (release 1.4's sources, then one commit per change), design
files and configurations `signoff/eca_slice_1100lp.toml` and
`signoff/eca_top_1100lp.toml` with the locked limits, and keeps the
grade's constraints. `make lp-layouts` lays it out in `build/grade_1100lp/`
with `flow/LEVEL/settings_1100lp.tcl`, `make signoff-1.5` signs it off with
its project checks, and `make lp-handoff` writes its views. The plan's
section Power recovery on the grade gives the breakdown by class and the
fixes, the integration notes' section The low-power revision of the grade
what differs for the chip, and the run records "Release 1.5: power
recovery on the grade" and "Release run of 1.5" the runs.

| Figure | Specification | Release 1.4 | Release 1.5 | Run |
|---|---|---|---|---|
| Block power on the workload | at most 326.0 mW | 343.17 mW | 319.90 mW | lp-signoff-2 |
| Slice power on the workload | at most 75.0 mW | 78.58 mW | 74.38 mW | lp-signoff-2 |
| Slice SRAM clock pins, top's own power | | 23.65 mW, 28.84 mW | 19.82 mW, 22.38 mW | lp-base-slice, lp-base-top, lp-signoff-2 |
| Slice over one steady chunk period | | 80.84 mW | 80.01 mW | `make power-window` on lp-signoff-2's slice |
| Slice setup, hold | met at 909 ps | +34.8 ps, +2.7 ps | +35.9 ps, +10.4 ps | lp-signoff-2 |
| Top setup, hold | met at 909 ps | +14.5 ps, +9.8 ps | +28.9 ps, +7.6 ps | lp-signoff-2 |
| Flat timing | met | +15.1 ps, +9.4 ps | +13.3 ps, +10.0 ps | lp-signoff-2, `make lp-flat-timing-1100` |
| Chunk period, sector-to-delta latency | 264, 10 cycles | 261, 8 | 261, 8 | lp-signoff-2, bench |
| Static IR drop, slice and top (`VDD`) | 0.9% and 2.1%, 3% added | 0.584%, 2.067%, 2.651% | 0.744%, 1.957%, 2.701% | lp-signoff-2, `make lp-ir-sum-1100` |
| Mean `clk` arrival at the port registers, SS | | slice 193.4 ps, top 331.0 ps | slice 197.2 ps, top 312.2 ps | lp-signoff-2 |
| Placed cells and SLVT share | at most 28% SLVT | slice 26,756 (1.2%), top 31,690 (9.2%) | slice 26,285 (1.0%), top 29,913 (6.4%) | `make lp-cell-counts-1100` |
| Outline, pins, supply pins, slice places | unchanged | | 0 changes | lp-signoff-2, `[frozen]`, `make lp-supply-places-1100` |
| Spare reach, slice and top | 30 um | 27.2 um, 28.6 um | 26.4 um, 29.4 um | `make lp-spare-reach-1100` |
| Slice start utilization | 52% +-1 point | 53.0% | 51.7% | lp-d, `make lp-check-floorplan-1100` |

- The gated clocks save 3.83 mW a slice and 5.91 mW in the top's deferred
  queue. In the steady state a bank is enabled in 256 of 261 cycles, so
  most of the saving comes from the workload's first and last chunks.
- The SRAM wrapper asserts that no access loses its clock edge and, in
  the banks, that no other cycle gets one, and the bank that a read the
  pipeline did not take is repeated. `make sram-gate-refuses` builds the
  bench on three faulty banks, and each trips its assertion.
- The slice's thin hold of release 1.4 (+2.7 ps on `scan_in[15]`) was
  mended at its cause: the routed ECO now keeps the same 10 ps of hold as
  the clock-tree stage.
- Releases 1.0 to 1.4 rebuild byte for byte (`make release-unchanged`,
  sixteen netlists and final DEFs).
- The record rows were committed before the release run, so that run wrote
  none, its clone stayed clean and the hand-off manifests name 88f252d.
  Release 1.4's manifests name `feb05ce-dirty`, because its run wrote the
  rows into the clone before it built the views. The first release run of
  1.5 (release-1.5, on ebd939d) came before the CRC change and left the
  start utilization open.
- The slice's start utilization came down from 53.0% to 51.7% at its
  cause, the sector CRC. Its half beats now go through the full-beat
  matrix with the other half at zero, which takes away a 64-bit XOR matrix
  that synthesis had mapped for speed (plan, section Power recovery on the
  grade, Start utilization). `make crc-half-beats` holds the new CRC to
  release 1.4's and a serial CRC-32C, `make crc-half-beats-refuses` shows
  two faulty copies failing, and `make lp-equiv-slice-synth` proves the
  synthesized slice against its RTL, since sign-off's own compare leaves
  the CRC's 67 state and trailer points to random runs.

## Release 1.4: the 1.1 GHz grade

Release 1.4 closes release 1.3's function with `clk` at 909 ps, in the same
outline, signal and supply pins, slice places, port budgets (in ns) and
bench. It is a layout of its own: the grade's RTL tree `rtl_1100/` (release
1.3's sources, unchanged), its constraints `constraints/*_1100.sdc`, design
files and sign-off configurations `signoff/eca_slice_1100.toml` and
`signoff/eca_top_1100.toml` with the locked grade limits and `[frozen]`
outline, ports and pins against release 1.2's slice and release 1.3's top.
`make grade-layouts` runs the release flow again in `build/grade_1100/`
with `flow/LEVEL/settings_1100.tcl`, and `make signoff-1.4` signs it off
with its project checks. The plan's section The 1.1 GHz grade gives the
starting table and the fix of each class, the integration notes' section of
the same name what differs for the chip, and the run records "Release 1.4:
the 1.1 GHz grade" and "Release run of 1.4" the runs.

| Figure | Specification | 1.0 GHz grade (release 1.3) | 1.1 GHz grade | Run |
|---|---|---|---|---|
| Slice setup, hold | met at 909 ps | -0.4 ps, +9.3 ps at 909 ps (+90.6 at 1.0 ns) | +34.8 ps, +2.7 ps | release-1.4 |
| Top setup, hold | met at 909 ps | -64.9 ps, +9.9 ps at 909 ps (+26.1 at 1.0 ns) | +14.5 ps, +9.8 ps | release-1.4 |
| Flat timing | met | | +15.1 ps, +9.4 ps | release-1.4, `make flat-timing-1100` |
| Failing endpoints at 909 ps, slice and top | 0 | 1 and 135 | 0 and 0 | `make grade-baseline`, `make grade-classes` |
| Chunk period, sector-to-delta latency | 264, 10 cycles | 261, 8 | 261, 8 | release-1.4, bench |
| Static IR drop, slice and top | 0.9% and 2.1%, 3% added | 0.670%, 1.886% (1.0% and 2.0% then) | 0.584%, 2.067% (`VDD`), 2.651% added | release-1.4, `make ir-sum-1100` |
| Power on the workload | | 312.5 mW | 343.2 mW | release-1.4 |
| Clock skew, level trees at SS | 5% of the period | slice 39.8 ps, top 14.1 ps | slice 40.5 ps, top 28.4 ps (45 ps allowed) | release-1.4, `make clock-trees-1100` |
| Mean `clk` arrival at the top's port registers, SS / FF | | 336.2 / 202.6 ps | 331.0 / 199.6 ps | release-1.4 |
| SLVT share of placed cells | at most 28% | slice 0.2%, top 4.7% | slice 1.2%, top 9.2% | `make cell-counts-1100` |
| Placed cells, slice and top | | 26,315 and 29,739 | 26,756 and 31,690 | `make cell-counts-1100` |
| Outline, pins, supply pins, slice places | unchanged | | 0 changes | release-1.4, `[frozen]`, `make supply-places-1100` |
| Coverage, mutants (top) | 90%, 85% and 70% | 100% / 99.48%, 30/30 and 20/20 | 100% / 99.48%, 30/30 and 20/20 | release-1.4 |
| Slice start utilization | 52% | 52.7% | 53.0%, open (see below) | `make check-floorplan-1100` |

- Timing was closed by the layout at the new period alone, with one fix:
  the top's ECO stage weighs the slices' clock again on the routed wires
  and takes one of two delay cells out of the register tree's front, which
  moved the worst ready crossing from -7.0 to +19.2 ps while the slices'
  stream outputs kept +50.8 ps. No RTL change was needed.
- Releases 1.0 to 1.3 rebuild byte for byte (`make release-unchanged`, ten
  netlists and final DEFs against `tests/cases/release_outputs.sha256`).
- None of the grade's 50 sign-off mutants landed in release 1.3's read-only
  decode (`eca_ahb_slave.sv`, lines 96 to 98), so that decode is still
  tested only by the bench's register test and its refusal on release
  1.2's RTL.
- Open: the grade slice starts at 53.0% of the placeable area against 52%
  and the floorplan check's one point, because it keeps release 1.0's
  outline and its synthesis for 909 ps holds 0.7% more cell area. It stands
  in `tb/pending`, and `make signoff-1.4` fails on that check alone.

## Release 1.3

Release 1.3 makes a write to a read-only register (ID, STATUS, DEFER_HWM and
the 16 counters) answer the two-cycle ERROR and change nothing, and makes ID
read 0x45434132 (interface, section Registers). It is a metal-only ECO on
release 1.2's final top with nine spares of its cluster `spare_c12`: only
wires and vias of V1, M2, V2 and M3 change, no cell is added, removed,
moved or resized, and the slice is release 1.2's. The RTL and bench changes
are patches in `eco/eco2/` on a copy of release 1.1's patched sources, and
the patched RTL is synthesized like release 1.0's top as the reference for
equivalence. The stage (`eco/eco2/`) moves 31 pins by a table, removes 19
tie vias, and routes only the changed nets, on M2 and M3 with every other
wire held; nets that only gain a pin keep their wires and get a branch. Its
sign-off configuration (`signoff/eca_top_eco2.toml`) holds base layers and
every layer from V3 up, with zero-cell goals and a 26-net limit. The plan's
section Release 1.3 register change, the integration notes' worked example
and the run record "Release 1.3: register change in metal on release 1.2's
top" give the detail.

| Figure | Release 1.2 top | Release 1.3 top | Run |
|---|---|---|---|
| Setup, all modes at SS | +26.1 ps | +26.1 ps | release-1.3 |
| Hold, all modes at FF | +9.9 ps | +9.9 ps | release-1.3 |
| Flat timing with the release 1.2 slice | +26.1 / +9.3 ps | +26.1 / +9.3 ps | release-1.3, `make flat-timing-eco2` |
| Cells added, removed, resized, moved (goals 0) | | 0, 0, 0, 0 | release-1.3 |
| Nets rerouted (goal 26) | 156 (tie nets) | 26 | release-1.3 |
| Masks changed against release 1.2 | | V1, M2, V2, M3 | release-1.3, `make eco2-masks` |
| Spares used, reach of the rest (30 um) | | 9 of `spare_c12`; worst 28.8 um | release-1.3, `make spare-reach-eco2` |
| Error flag and read bits, setup at SS | 2,262.5 / 1,918.6 / 1,833.6 ps | 2,162.0 / 1,841.5 / 1,775.2 ps | stage report |
| Placed cells, SLVT share | 29,739, 4.7% | 29,739, 4.7% | `make cell-counts` |
| Power (workload) | 312.46 mW | 312.46 mW | release-1.3 |
| Hand-off read-back | equals sign-off | equals sign-off | release-1.3 |

- The first plain synthesis of the patched RTL built the tracker's in-use
  count in another adder order than release 1.0 and left four registers
  undecided in equivalence. Synthesis now writes its operator choices, and
  the reference is built like release 1.0's top.
- Gate simulation from a random start showed the bench's AHB reset check to
  be stricter than the design (hreadyout high from the second edge of a
  reset, where a transfer in progress is dropped only after the fourth). The
  specification now states the bound, and the release 1.3 bench holds the
  slave to it. The benches of releases 1.0 to 1.2 are as released.
- Every register still lies within 30 um of a whole cluster, but 296
  registers around `u_ahb_slave` moved to a farther cluster (worst 28.8 um).
- Of the top's 5,708 `clk` registers, 53 have less setup slack than one
  spare connection costs at 30 um (24 at 20 um); every slice register and
  every `hclk` register has more (`make spare-margin`).
- Run release-1.3 (clean clone of 0ed7ed2): `make signoff-1.3` took 80 min
  on 8 threads. The chain over all four releases (about 170 min) is now split
  by release, `make signoff` still runs them all, and it was not run whole
  in this release. `signoff run --release` passed on `eca_top_eco2` (31 checks), and `make handoff handoff-check` passed with both levels read back equal to sign-off.

## Release 1.2

Release 1.2 places 23 clusters of spare cells in the slice (in each of its
four instances) and 26 in the top's west column and port strips, none in the
channels between the slices. Each cluster has 16 spares (buffer, inverters,
NAND2, NOR2, AOI, OAI, XOR2, XNOR2, AO22 as a multiplexer, two flops, all
RVT) and six tie cells, and every register lies within 30 um of a whole
cluster. The stage (`flow/spares/place.tcl`) starts from the released final
databases, puts the spares only into decap and filler sites next to free M2
tracks, and draws their tie wires itself, so no released cell or wire moves.
Each level has its own sign-off configuration (`signoff/eca_slice_spares.toml`,
`signoff/eca_top_spares.toml`) with the locked limits, a frozen table on the
released DEF and goals on the field's size and a 2 ps timing margin. The
plan's section Spare field derives the mix and the reach, the integration
notes say how to use a spare, and the run record "Release 1.2: spare fields
on both levels" gives the trials and figures.

| Figure | Release 1.0 slice | Release 1.2 slice | Release 1.1 top | Release 1.2 top | Run |
|---|---|---|---|---|---|
| Setup, all modes at SS | +90.7 ps | +90.6 ps | +26.1 ps | +26.1 ps | release-1.1, release-1.2 |
| Hold, all modes at FF | +9.3 ps | +9.3 ps | +9.9 ps | +9.9 ps | release-1.1, release-1.2 |
| Placed cells, SLVT share | 25,809, 0.2% | 26,315, 0.2% | 29,167, 4.8% | 29,739, 4.7% | release-1.2, `make cell-counts` |
| Spare cells added (1% to 2%), clusters | | 506 (1.96%), 23 | | 572 (1.96%), 26 | release-1.2 |
| Nets rerouted (goal: the tie nets) | | 138 of 138 | 1,038 (ECO 1) | 156 of 156 | release-1.2 |
| Spare reach (30 um) | | worst 27.4 um | | worst 28.2 um, 54.6 um for two port buses (60 um) | release-1.2, `make spare-reach` |
| Power, leakage (workload) | 71.68 mW, 1.0369 mW | 71.68 mW, 1.0369 mW | 312.46 mW, 0.2893 mW | 312.46 mW, 0.2894 mW | release-1.2 |
| Decap cells taken | | 282 (4,856 sites) | | 279 (5,478 sites) | release-1.2, stage report |

- The top's 1.1 figures in the ECO's run (926 changed nets against
  sign-off's 1,038) are traced by `make eco1-rerouted`: the other 112 nets
  were moved by the router, 106 of them at the pins of the 64 cells swapped
  to SLVT. The release 1.2 stages count every touched net the way sign-off
  does, and the two agree.
- The saturation test's two saturating arms of release 1.1 are reached only
  by the project check on the RTL, as before.
- Run release-1.2 (clean clone of 03e80c4): `make signoff` over releases 1.0
  to 1.2 took 134 min 25 s on 8 threads, so it stays one target; `signoff
  run --release` passed on `eca_slice_spares` (30 checks) and
  `eca_top_spares` (31); `make handoff handoff-check` passed with both
  levels read back equal to sign-off. Release 1.3 is the first metal-only
  change made with the spares, and the top's two far port buses are the
  field's weak point (plan, section Spare field).

## Release 1.1

Release 1.1 makes CRC_ERRORS and FRAMING_ERRORS of each slice stop at
0xFFFFFFFF instead of wrapping. CHUNKS and CONFLICTS still wrap, and no port,
register, reset value or slice changes. It is a functional ECO on release
1.0's routed top: release 1.0's RTL, constraints and flow are unchanged and
`make signoff` still rebuilds and signs off release 1.0, and the change is
a patch in `eco/eco1/` on a copy of the RTL and bench plus the script
`eco/eco1/counters.tcl` on the released top's final database. It adds 393
cells beside the counter flops of the west column (an OR of a saturate term
into each flop input), swaps 64 sum drivers to their SLVT variants, and
moves no start cell, pin or clock cell. The ECO'd top has its own sign-off
configuration, `signoff/eca_top_eco1.toml`, with the locked top limits, a
frozen table whose start is release 1.0's final layout, and goals on the
ECO's size and a 5 ps timing margin. Run records: "ECO 1: saturating error
counters on the released top" and "Release run of 1.1".

- The saturation test presets the counters by name, which works on the RTL
  only, so it is a project check (`make saturation-eco1`, with its refusal
  on release 1.0's RTL) and not a sign-off bench. The sign-off benches reach
  99.48% of branches on the patched RTL (the two saturating arms missed) and
  cannot catch a mutant of the saturating lines; none was drawn.
- The line-137 aligner mutant stays as argued: the plan names the
  turnaround between packets but gives no length to hold the bench to.
- The flow's own extraction reads 5 to 9% more wire capacitance than
  sign-off's (run record "Flow extraction against sign-off extraction");
  the layout's figures are about 11 ps pessimistic, and final timing should
  follow sign-off's extraction. Release 1.0's flow was left as it is.

| Figure | Release 1.0 top | Release 1.1 top | Run |
|---|---|---|---|
| Setup, all modes at SS | +30.2 ps (tracker in-use count) | +26.1 ps (CRC_ERRORS bit 31 of slice 3) | release-1, release-1.1 |
| Hold, all modes at FF | +9.9 ps | +9.9 ps | release-1, release-1.1 |
| Flat timing | +30.2 / +9.3 ps | +26.1 / +9.3 ps | release-1, release-1.1 with `make flat-timing-eco1` |
| Cells added, nets rerouted (goals 400, 1,100) | | 393, 1,038 | release-1.1 |
| Power (workload) | 312.45 mW | 312.46 mW | release-1, release-1.1 |
| Clock insertion and skew at SS | 337 to 351 ps, 13.8 ps | 337 to 351 ps, 14.1 ps | release-1, release-1.1 with `make clock-tree-eco1` |
| NoC tracks, scan shift | 1,733 reserved, 0 violations; all chains shift | same | release-1, release-1.1 |
| Hand-off read-back | equals sign-off | equals sign-off (+26.105 ps setup) | release-1, release-1.1 with `make handoff handoff-check` |

## Release 1.0

Release 1.0 is commit f82dc81. It closes the trial netlist's work: both
levels signed off with the outline goals of the locked limits, the ECO
stage in the flow, the hand-off views with their manifest and read-back,
and the integration notes (Njombe-ECA integration notes). The RTL has been
frozen since 7c307ef.

- `signoff run --release` passed at both levels with nothing open. No
  `signoff/pending` file exists and `tb/pending` is empty.
- Worst paths, what limits them and what would be tried next are in the run
  record "Worst paths of the signed-off layouts". The top's +30.2 ps is the
  tracker's in-use count, the slice's +90.7 ps a scan input through hold
  buffers, and the +9.3 ps of hold an SRAM data input.
- Every note of the sign-off runs is listed by check in the run record
  "Sign-off notes and cell counts", with the placed cells by class.

To rebuild and hand off from a clean checkout:

    make signoff          # releases 1.0 to 1.3 to GDS, sign-off and the project's checks
    make signoff-1.3      # the same build, then the sign-off and checks of one release
    make handoff          # release 1.3 views into build/handoff/LEVEL/, with MANIFEST.csv
    make handoff-check    # both levels' views read back against sign-off

## Open points

- The SRAM has only a typical timing view (derated 10%) and no layout in the
  kit, so SRAM paths, power and IR drop are estimates, and DRC and LVS treat
  it as a black box. The worst hold (+9.3 ps) is an SRAM data input and rests
  on that view's flat 50 ps hold.
- ASAP7 has no LVS deck: sign-off traces metal and vias to the pins of the
  cells, SRAMs and slices, and extracts no device. Its DRC deck ran on a
  sample of windows (36 of 154 in the slice, 177 of 884 at the top), and
  markers in rules that stock blocks also break are not judged. The kit has
  no antenna rules.
- One set of RC rules serves SS and FF. Neither Liberty nor the SDC limits
  fanout.
- Equivalence is proved with `scan_en` at 0 and without `scan_out`, and some
  compare points rest on random cycles (68 of the slice's CRC state, 5 of
  the top's in-use count). Scan is covered by the project's scan shift
  simulation.
- Crossings are checked by structure. Shift mode was not searched, and the
  raw `rst_n` entries stand with a reason and were not verified. Only the
  shift mode of scan was timed, no capture mode.
- Power comes from the workload run without cell delays, so glitch power is
  left out, and IR drop is static with ideal supplies at the pins. At the
  top each slice counts with its own run's 71.68 mW.
- The line-137 mutant of the sector aligner survives the slice's draw: it
  changes only timing within the specification's bounds (run table,
  Surviving mutants). A second survivor of another top draw resets a count
  that is already zero.
- The tracker's lookup-register stage is not in the Murphi model (review
  row M-3) and is covered by the bench only.
- The top's hand-off Liberty leaves out the clock-crossing exceptions, so
  those paths look like single-cycle paths at chip level.
- GDS files carry their write time, so a rebuilt GDS differs from the one
  that its level's sign-off run judged even where the DEF is byte-identical,
  and the top's levels check then needs the slice's run again.
- Sign-off's `[frozen]` counts a V1 via as an M1 change, so release 1.3
  cannot hold M1 there; the changed-mask report shows the merged M1
  geometry unchanged.
- The sign-off mutant draws of release 1.3 put no mutant into the new
  read-only decode. The new lines are covered, every read-only word is
  written, and the bench fails on release 1.2's RTL, which lacks the term
  (`make bench-eco2-refuses`), but no mutant of the decode itself was run.
  The grade's draw of 50 put none there either.
- Release 1.4: the grade slice starts at 53.0% of the placeable area against
  52% and the floorplan check's one point, since it keeps release 1.0's
  outline and its synthesis for 909 ps is 0.7% larger; it stands in
  `tb/pending`. The grade slice's worst hold is +2.7 ps (a scan input with
  no input delay), against +9.3 ps at 1.0 GHz, and the top's static drop
  uses 2.067% of its 2.1%. Run release-1.4 signed off release 1.2 again
  (both levels PASS, records unchanged, all its project checks, `spare-margin`
  among them), but not the other configurations of releases 1.0, 1.1 and
  1.3; their netlists and DEFs are byte for byte those of run release-1.3.
- Release 1.5: sign-off's compare of the slice leaves the sector CRC's 67
  state and trailer points to random runs, as release 1.0 did with 68; `make
  lp-equiv-slice-synth` proves the synthesized slice in full, but not the
  final netlist. The SRAM power rests on the kit's
  Liberty view, which charges the clock pin and nothing on the data pins,
  and the steady-state figure comes from two power runs that end at the
  window's edges, not from sign-off. Release 1.5's run signs off its own
  two configurations; those of releases 1.0 to 1.4 were not signed off
  again (their netlists and DEFs are byte for byte those of run
  release-1.4).
- Releases 1.6 and 1.7: releases 1.0 to 1.5 carry the status-read fault
  and stay as built. Their sign-off configurations were not run again in
  this release; their netlists and DEFs are byte for byte those of run
  release-1.5b (`make release-unchanged`). The record runs of releases 1.6
  and 1.7 were made in the working tree, and a clean-clone run with the
  release bars (`make signoff-1.6 signoff-1.7 SIGNOFF_FLAGS=--release`,
  `make handoff-1.6 handoff-1.7`) is still to be made.
- CI follows the delivered revision only: the bench of release 1.6 with
  coverage and mutants, the bench of release 1.7, the revision's slice
  through placement with the floorplan and scan check and its refusals,
  equivalence of the placed slice with the RTL and its refusal, the early
  sign-off of the slice and of release 1.6's top, and the sector CRC check.
  The benches of releases 1.0 to 1.5 and the flow of release 1.0, whose RTL
  and scripts no longer change, left CI and run in `make signoff`. On a
  clean clone of 0dc675f with the machine otherwise idle CI passed in 512
  s, and on e6ce357 beside a sign-off run in 751 s. The
  run before it took 1,587 s, nearly all of it the compile of the bench,
  until the bench patch gave each test a process of its own (run record
  "Releases 1.6 and 1.7: status reads in a core reset").
## Layout

- `rtl/` holds the RTL (`common/` for the package and the wrappers of the
  SRAM, clock gate and synchronizers, `slice/`, `top/`), `rtl_1100/` the
  1.1 GHz grade's tree (release 1.4) and `rtl_1100lp/` its low-power
  revision (release 1.5).
- `tb/` holds the reference model and the self-checking testbench.
- `model/` holds the Murphi models of the ordering protocol.
- `constraints/` holds the SDC of each level, by mode (`SIGNOFF_MODE`).
- `flow/` holds the floorplan, power, scan, placement, routing, ECO and
  hand-off stages.
- `eco/` holds the ECOs on released layouts: the RTL and bench patches and
  the scripts of each (`eco/eco1/` for release 1.1, `eco/eco2/` for the
  metal-only change of release 1.3 with its connection table, `eco/eco3/`
  for releases 1.6 and 1.7, with the steps shared from ECO 3 on in
  `eco/new_cells.tcl`).
- `signoff/` holds the sign-off configuration, the locked limits and the
  open items. `designs/` holds each level's design description.
- `doc/` holds the plan, the interface specification, the integration notes
  and the review table.
- `runs/` holds the run table, the run records, report excerpts and layout
  pictures (drawn by `make pictures`).
- `tools/` holds everything that names the synthesis, layout, simulation and
  equivalence tools, with their versions (see [Tools](tools/README.rst)).
- `tests/cases/` holds the project's own test inputs and bad inputs.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
bench of release 1.6 with coverage and mutants and that of release 1.7, the
low-power revision's slice flow through the placed-design check with the
floorplan and scan check, equivalence of the placed slice with the RTL, the
early sign-off of the slice and of release 1.6's top, and the project's own
checks, each with its refusal on a bad input.

- `make synth` synthesizes both levels, `make place` takes them through
  placement.
- `make signoff` rebuilds both levels to GDS, ECO stage included, applies
  ECO 1 to the released top, and runs the sign-off command on the slice,
  the released top and the ECO'd top, and the project's own checks on both
  tops (outside CI). `SIGNOFF_FLAGS=--record` renews
  `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release
  bars, which compare every figure with it.
- `make handoff` writes the hand-off views into `build/handoff/` with a
  manifest, the top's from the ECO'd database (release 1.1) and the slice's
  as released, and `make handoff-check` reads the top's views back and
  compares its slacks with the ECO'd top's sign-off.
- `make saturation-eco1 saturation-eco1-refuses` runs the saturation test of
  the counters on the patched RTL, and on release 1.0's RTL, where it must
  fail.
- `make signoff-1.6` and `make signoff-1.7` build every release and sign
  off release 1.6 or 1.7 with its project checks, and `make handoff-1.6`
  and `make handoff-1.7` write and read back their views.
- `make signoff-1.5` builds every release and signs off release 1.5 with
  its project checks, `make lp-handoff` writes release 1.5's views, `make
  power-breakdown POWER_CONFIG=NAME` breaks a configuration's sign-off
  power down by class, and `make power-window` gives the slice's power over
  one steady chunk period.
- `make pictures` draws the layout pictures, `make model` runs the protocol
  models (outside CI, about 5 minutes), and `make sim` runs the bench alone.

The project needs the installed tools named in the tool notes
([Tools](tools/README.rst)), the machine's `signoff` command (the project's
sign-off), Verilator, Yosys, OpenROAD, KLayout, the ORFS ASAP7 platform in
`$FLOW_HOME` and, for `make model`, Debian's `rumur`. Results land under
`build/`, which starts empty.
