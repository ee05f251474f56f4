include = ["signoff/eca_top.limits.toml", "signoff/eca_top.common.toml"]
design = "designs/eca_top_eco2.json"

# Release 1.3: release 1.2's top with the register change made in metal
# only, on the release 1.2 slice. The reference for equivalence is the
# synthesis of the patched copy.
[files]
synth = "build/eco2/synth/eca_top/eca_top.v"
def = "build/eco2/pnr/eca_top/15_final.def"
gds = "build/eco2/pnr/eca_top/eca_top.gds"

# Release 1.2 slice.
[[macro]]
name = "eca_slice"
lef = "build/spares/pnr/eca_slice/views/eca_slice.lef"
gds = "build/spares/pnr/eca_slice/eca_slice.gds"
lib = { slow = "build/spares/pnr/eca_slice/views/eca_slice_SS.lib", typical = "build/spares/pnr/eca_slice/views/eca_slice_TT.lib", fast = "build/spares/pnr/eca_slice/views/eca_slice_FF.lib" }

# FROZEN
# The ECO starts from release 1.2's final top and draws on M2 and M3 with V1
# and V2. M1 is left off the list, because a V1 via counts as M1 here even
# where its landing lies inside the pin.
[frozen]
start = "build/spares/pnr/eca_top/15_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on the released top: spares rewired, no cell added, removed, moved or resized, fill as it is, and no wire or via above M3 changed"

# ECO SIZE AND TIMING
# The plan's 26 nets: 9 new, 3 drawn again, 8 with a branch and 6 tie nets.
# Timing may lose at most 2 ps against release 1.2 (setup +26.1 ps, hold
# +9.9 ps).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 26

[[goal]]
figure = "setup_slack_ns"
min = 0.0241

[[goal]]
figure = "hold_slack_ns"
min = 0.0079
