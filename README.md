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

<img src="runs/eca_top_placed.png" width="360" alt="Placed top: west column, 2x2 slice array, port strips">

The design is not signed off. The slice is routed and passes its whole
sign-off run (SIGNOFF PASS, run signoff-slice-1). The top is placed, and its
clock tree, routing and whole sign-off run are the next work.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C with OCV | 1.0 ns | routed slice setup +90.7 ps; placed top WNS +43.9 ps, ideal clocks | signoff-slice-1, 7c307ef; place-1, dc573c3 |
| Hold at FF and SS, both modes | met | routed slice +9.3 ps; top not yet measured | signoff-slice-1, 7c307ef |
| Chunk period per slice | 264 cycles or less | 261 cycles | bench run workload, 4fa9838 |
| Sector-to-delta latency | 10 cycles or less | 8 cycles | bench run workload, 4fa9838 |
| SLVT share | at most 28% per level | slice 0.8%, top 3.1% of cells | place-1 synthesis, dc573c3 |
| Cells | slice about 27,000, top about 15,000, total about 123,000 | slice 21,013, top 18,878, total 102,930 | place-1 synthesis, dc573c3 |
| Slice utilization | 52% of the placeable area | 52.7% at the floorplan, 61.1% placed | place-1, dc573c3 |
| Top outline | about 4:3, channels 10 um or less | 332.6 x 250.0 um (1.33), channels 8.9 and 7.0 um | place-1, dc573c3 |
| Withdrawn 256x128 SRAM | named in no netlist, LEF or DEF | none found under build/ | `make check-withdrawn` |
| Static IR drop | 3% per rail (1.0% slice, 2.0% top) | slice 0.67% VDD, 0.69% VSS; top not yet measured | signoff-slice-1, 7c307ef |
| Clock skew at port registers | 5% of the period or 30 ps | slice 27.9 ps | signoff-slice-1, 7c307ef |
| Coverage | 90% of lines and branches | 100% and 100% (slice) | signoff-slice-1, 7c307ef |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 (top draw) | `make ci` on a clean clone of 18f9ce2 |

Figures of each run are in [runs/runs.rst](runs/runs.rst).

`NUM_PARITY` stays at 4, the planned value and the top of the accepted range
of 2 to 4. The slice came out at 21,013 cells against about 27,000 in the
plan, so 4 is the setting nearest the planned size. The total is 16% under
the estimate, and nothing was added to reach it.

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

The project needs the installed tools named in [tools/README.rst](tools/README.rst),
the machine's `signoff` command (the project's sign-off), Verilator, Yosys,
OpenROAD, KLayout, the ORFS ASAP7 platform in `$FLOW_HOME` and, for
`make model`, Debian's `rumur`. Results land under `build/`, which starts
empty.
