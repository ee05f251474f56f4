include = ["signoff/eca_top_1100lp.limits.toml", "signoff/eca_top_1100.common.toml"]
design = "designs/eca_top_1100lp_eco3.json"

# Release 1.6: release 1.5's top, whose status and counter reads complete
# in a core reset. The reference for equivalence is the synthesis of the
# patched copy.
[files]
synth = "build/eco3_1100lp/synth/eca_top/eca_top.v"
def = "build/eco3_1100lp/pnr/eca_top/15_final.def"
gds = "build/eco3_1100lp/pnr/eca_top/eca_top.gds"

# Release 1.5 slice.
[[macro]]
name = "eca_slice"
lef = "build/grade_1100lp/spares/pnr/eca_slice/views/eca_slice.lef"
gds = "build/grade_1100lp/spares/pnr/eca_slice/eca_slice.gds"
lib = { slow = "build/grade_1100lp/spares/pnr/eca_slice/views/eca_slice_SS.lib", typical = "build/grade_1100lp/spares/pnr/eca_slice/views/eca_slice_TT.lib", fast = "build/grade_1100lp/spares/pnr/eca_slice/views/eca_slice_FF.lib" }

# FROZEN
# The ECO starts from release 1.5's final top and adds cells only.
[frozen]
start = "build/grade_1100lp/spares/pnr/eca_top/15_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the released top: new cells in free sites, no start cell moved, no pin, port or clock cell changed"

# ECO SIZE AND TIMING
# The plan's 40 cells and about 80 nets. Timing may lose at most 2 ps
# against release 1.5 (setup +28.9 ps, hold +7.6 ps).
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 100

[[goal]]
figure = "setup_slack_ns"
min = 0.0269

[[goal]]
figure = "hold_slack_ns"
min = 0.0056
