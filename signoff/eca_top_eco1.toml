include = ["signoff/eca_top.limits.toml", "signoff/eca_top.common.toml"]
design = "designs/eca_top_eco1.json"

# Release 1.1: the released top with saturating error counters. The
# reference for equivalence is the synthesis of the patched copy.
[files]
synth = "build/eco1/synth/eca_top/eca_top.v"
def = "build/eco1/pnr/eca_top/15_final.def"
gds = "build/eco1/pnr/eca_top/eca_top.gds"

# Release 1.0 slice. Its LEF, GDS and timing views come from the slice layout.
[[macro]]
name = "eca_slice"
lef = "build/pnr/eca_slice/views/eca_slice.lef"
gds = "build/pnr/eca_slice/eca_slice.gds"
lib = { slow = "build/pnr/eca_slice/views/eca_slice_SS.lib", typical = "build/pnr/eca_slice/views/eca_slice_TT.lib", fast = "build/pnr/eca_slice/views/eca_slice_FF.lib" }

# The saturation test of the counters presets them by name, which the
# mutant runs' flattened netlist cannot build, so it is no extra bench here.
# make saturation-eco1 runs it on the patched RTL.

# FROZEN
# The ECO starts from release 1.0's final top layout and adds cells only.
[frozen]
start = "build/pnr/eca_top/15_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the released top: new cells in free sites, no start cell moved, no pin, port or clock cell changed"

# ECO SIZE AND TIMING
# The new logic of eight counters and the nets it touches. Timing may lose
# at most 5 ps against release 1.0 (setup +30.2 ps, hold +9.9 ps).
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 1100

[[goal]]
figure = "setup_slack_ns"
min = 0.0252

[[goal]]
figure = "hold_slack_ns"
min = 0.0049
