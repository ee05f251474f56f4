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

Both levels are signed off: the routed slice and the routed top each give
SIGNOFF PASS in a whole run of the sign-off command (runs signoff-slice-1
and signoff-top-2), and the project's own checks pass on those layouts. The
RTL is frozen at 7c307ef. The figures below rest on the SRAM's typical-only
timing view and on the kit's decks as far as they go (see Open points).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with 5% OCV | 1.0 ns, setup and hold met in both modes at SS and FF | slice setup +90.7 ps, hold +9.3 ps; top setup +30.2 ps, hold +9.9 ps | signoff-slice-1 (7c307ef), signoff-top-2 (d456ace) |
| Flat timing across the hierarchy | met | setup +30.2 ps (func SS), hold +9.3 ps (func FF) | `make flat-timing` on signoff-top-2 |
| Chunk period per slice | 264 cycles or less | 261 cycles | bench run workload, signoff-top-2 |
| Sector-to-delta latency | 10 cycles or less | 8 cycles | bench run workload, signoff-top-2 |
| Static IR drop per rail | 3% in all, 1.0% slice, 2.0% top | slice 0.67% VDD, 0.69% VSS; top 1.89% VDD, 1.87% VSS; 2.58% in all | signoff-slice-1, signoff-top-2 |
| Clock skew at port registers | 5% of the period or 30 ps | slice 27.9 ps, top 8.4 ps | signoff-slice-1, signoff-top-2 |
| Clock insertion and skew at SS | skew within 5% of the period | slice 171 to 211 ps, skew 39.8 ps; top 337 to 351 ps, skew 13.8 ps | `make clock-trees` on signoff-top-2 |
| SLVT share | at most 28% of cells per level | slice 0.2%, top 4.7% of the final netlists' cells | `scripts/cell_counts.tcl` on the signed-off netlists |
| Cells | slice about 27,000, top about 15,000, total about 123,000 | synthesized slice 21,013, top 18,845, all levels 102,778 | signoff-top-2 |
| Slice utilization | 52% of the placeable area | 52.7% at the floorplan | `make check-floorplan` on signoff-slice-1's layout |
| Top outline | about 4:3, channels 10 um or less | 332.7 x 250.0 um (1.33), channels 8.9 and 7.0 um | signoff-top-2 |
| NoC tracks | every third M7 track free | 1,733 tracks reserved, 0 violations | `make check-noc` on signoff-top-2 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | signoff-slice-1, signoff-top-2 |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 (top draw) | signoff-top-2 |
| Scan chains | at most 500 flops, one clock each | 24 slice chains of 199 to 200, 18 top chains of 300 to 357, all shift | `make scan-shift-slice scan-shift-top` |
| Withdrawn 256x128 SRAM | named in no netlist, LEF or DEF | none in 583 files | `make check-withdrawn` |

Figures of each run are in [runs/runs.rst](runs/runs.rst) and
[runs/signoff.csv](runs/signoff.csv).

`NUM_PARITY` stays at 4, the planned value and the top of the accepted range
of 2 to 4. The slice came out at 21,013 cells against about 27,000 in the
plan, so 4 is the setting nearest the planned size. The total is 16% under
the estimate, and nothing was added to reach it.

## Open points

- The SRAM has only a typical timing view (derated 10%) and no layout in the
  kit, so SRAM paths, power and IR drop are estimates, and DRC and LVS treat
  it as a black box.
- ASAP7 has no LVS deck: sign-off traces metal and vias to the cells' pins.
  Its DRC deck runs on a sample of windows, and markers in rules that stock
  blocks also break are not judged.
- Two mutants outside the sign-off draws survive with a written reason: one
  changes only timing inside the allowed chunk period, the other resets a
  count that is already zero (runs/runs.rst).
- `make signoff` ran as one command on a clean clone of cd9b4fe (32 min 48 s):
  both levels SIGNOFF PASS, the record within 2%, every project check passed
  (runs/runs.rst). The clock-tree check came after that clone.

## Layout

- `rtl/` holds the RTL (`common/` for the package and the wrappers of the
  SRAM, clock gate and synchronizers, `slice/`, `top/`).
- `tb/` holds the reference model and the self-checking testbench.
- `model/` holds the Murphi models of the ordering protocol.
- `constraints/` holds the SDC of each level, by mode (`SIGNOFF_MODE`).
- `flow/` holds the floorplan, power, scan, placement and routing stages.
- `signoff/` holds the sign-off configuration, the locked limits and the
  open items. `designs/` holds each level's design description.
- `doc/` holds the plan, the interface specification and the review table.
- `tools/` holds everything that names the synthesis, layout, simulation and
  equivalence tools, with their versions ([tools/README.rst](tools/README.rst)).
- `tests/cases/` holds the project's own test inputs and bad inputs.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
bench with mutants, the slice flow through the placed-design check,
equivalence of the placed slice with the RTL, the early sign-off of both
levels and the project's own checks, each with its refusal on a bad input.

- `make synth` synthesizes both levels.
- `make place` takes both levels through placement.
- `make model` runs the protocol models (outside CI, about 5 minutes).
- `make signoff` rebuilds both levels to GDS and runs the sign-off command
  on each level and the project's own checks (outside CI, about an hour).

The project needs the installed tools named in [tools/README.rst](tools/README.rst),
the machine's `signoff` command (the project's sign-off), Verilator, Yosys,
OpenROAD, KLayout, the ORFS ASAP7 platform in `$FLOW_HOME` and, for
`make model`, Debian's `rumur`. Results land under `build/`, which starts
empty.
