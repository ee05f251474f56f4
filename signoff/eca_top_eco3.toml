include = ["signoff/eca_top.limits.toml", "signoff/eca_top.common.toml"]
design = "designs/eca_top_eco3.json"

# Release 1.7: release 1.3's top, whose status and counter reads complete
# in a core reset. The reference for equivalence is the synthesis of the
# patched copy.
[files]
synth = "build/eco3/synth/eca_top/eca_top.v"
def = "build/eco3/pnr/eca_top/15_final.def"
gds = "build/eco3/pnr/eca_top/eca_top.gds"

# Release 1.2 slice.
[[macro]]
name = "eca_slice"
lef = "build/spares/pnr/eca_slice/views/eca_slice.lef"
gds = "build/spares/pnr/eca_slice/eca_slice.gds"
lib = { slow = "build/spares/pnr/eca_slice/views/eca_slice_SS.lib", typical = "build/spares/pnr/eca_slice/views/eca_slice_TT.lib", fast = "build/spares/pnr/eca_slice/views/eca_slice_FF.lib" }

# FROZEN
# The ECO starts from release 1.3's final top and adds cells only.
[frozen]
start = "build/eco2/pnr/eca_top/15_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the released top: new cells in free sites, no start cell moved, no pin, port or clock cell changed"

# ECO SIZE AND TIMING
# The plan's 40 cells and about 80 nets. Timing may lose at most 2 ps
# against release 1.3 (setup +26.1 ps, hold +9.9 ps).
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 100

[[goal]]
figure = "setup_slack_ns"
min = 0.0241

[[goal]]
figure = "hold_slack_ns"
min = 0.0079
