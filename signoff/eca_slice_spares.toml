include = ["signoff/eca_slice.limits.toml", "signoff/eca_slice.common.toml"]
design = "designs/eca_slice.json"

# Release 1.2: the released slice with its spare field. The RTL and its
# synthesis are release 1.0's.
[files]
synth = "build/synth/eca_slice/eca_slice.v"
def = "build/spares/pnr/eca_slice/15_final.def"
gds = "build/spares/pnr/eca_slice/eca_slice.gds"

# FROZEN
# The spare stage starts from release 1.0's final slice and adds cells only.
[frozen]
start = "build/pnr/eca_slice/15_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_c*_flop_*"]
reason = "spare cells in free sites of the released slice: no start cell moved, no pin, port or clock cell changed; the spare flops count as added registers of the clock tree, but their clock pins are tied low and no clock net changes"

# FIELD SIZE AND TIMING
# 23 clusters of 22 cells and their 138 tie nets, which are the only wires
# drawn. Timing may lose at most 2 ps against release 1.0 (setup +90.7 ps,
# hold +9.3 ps).
[[goal]]
figure = "cells_added"
max = 506

[[goal]]
figure = "nets_rerouted"
max = 138

[[goal]]
figure = "setup_slack_ns"
min = 0.0887

[[goal]]
figure = "hold_slack_ns"
min = 0.0073
