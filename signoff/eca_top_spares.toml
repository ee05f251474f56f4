include = ["signoff/eca_top.limits.toml", "signoff/eca_top.common.toml"]
design = "designs/eca_top_eco1.json"

# Release 1.2: the release 1.1 top with its spare field, on the slice with
# its own. The reference for equivalence is release 1.1's.
[files]
synth = "build/eco1/synth/eca_top/eca_top.v"
def = "build/spares/pnr/eca_top/15_final.def"
gds = "build/spares/pnr/eca_top/eca_top.gds"

# Release 1.2 slice.
[[macro]]
name = "eca_slice"
lef = "build/spares/pnr/eca_slice/views/eca_slice.lef"
gds = "build/spares/pnr/eca_slice/eca_slice.gds"
lib = { slow = "build/spares/pnr/eca_slice/views/eca_slice_SS.lib", typical = "build/spares/pnr/eca_slice/views/eca_slice_TT.lib", fast = "build/spares/pnr/eca_slice/views/eca_slice_FF.lib" }

# FROZEN
# The spare stage starts from release 1.1's final top and adds cells only.
[frozen]
start = "build/eco1/pnr/eca_top/15_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_c*_flop_*"]
reason = "spare cells in free sites of the released top: no start cell moved, no pin, port or clock cell changed; the spare flops count as added registers of the clock tree, but their clock pins are tied low and no clock net changes"

# FIELD SIZE AND TIMING
# 26 clusters of 22 cells and their 156 tie nets, which are the only wires
# drawn. Timing may lose at most 2 ps against release 1.1 (setup +26.1 ps,
# hold +9.9 ps).
[[goal]]
figure = "cells_added"
max = 572

[[goal]]
figure = "nets_rerouted"
max = 156

[[goal]]
figure = "setup_slack_ns"
min = 0.0241

[[goal]]
figure = "hold_slack_ns"
min = 0.0079
