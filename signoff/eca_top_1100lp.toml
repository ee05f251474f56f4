include = ["signoff/eca_top_1100lp.limits.toml", "signoff/eca_top_1100.common.toml"]
design = "designs/eca_top_1100lp.json"

# Release 1.5: the low-power revision of the top's 1.1 GHz grade, laid out
# again from its own RTL tree with its spare field, on the revision's slice.
[files]
synth = "build/grade_1100lp/synth/eca_top/eca_top.v"
def = "build/grade_1100lp/spares/pnr/eca_top/15_final.def"
gds = "build/grade_1100lp/spares/pnr/eca_top/eca_top.gds"

[[macro]]
name = "eca_slice"
lef = "build/grade_1100lp/spares/pnr/eca_slice/views/eca_slice.lef"
gds = "build/grade_1100lp/spares/pnr/eca_slice/eca_slice.gds"
lib = { slow = "build/grade_1100lp/spares/pnr/eca_slice/views/eca_slice_SS.lib", typical = "build/grade_1100lp/spares/pnr/eca_slice/views/eca_slice_TT.lib", fast = "build/grade_1100lp/spares/pnr/eca_slice/views/eca_slice_FF.lib" }

# FROZEN
# The outline and every signal pin stay those of release 1.3's top, so the
# chip's floorplan and neighbours do not change.
[frozen]
start = "build/eco2/pnr/eca_top/15_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the top for lower power at the grade's clock, held to the outline, ports and pins of the 1.0 GHz grade that the chip is built around"
