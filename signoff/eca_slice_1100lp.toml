include = ["signoff/eca_slice_1100lp.limits.toml", "signoff/eca_slice_1100.common.toml"]
design = "designs/eca_slice_1100lp.json"

# Release 1.5: the low-power revision of the slice's 1.1 GHz grade, laid
# out again from its own RTL tree with its spare field.
[files]
synth = "build/grade_1100lp/synth/eca_slice/eca_slice.v"
def = "build/grade_1100lp/spares/pnr/eca_slice/15_final.def"
gds = "build/grade_1100lp/spares/pnr/eca_slice/eca_slice.gds"

# FROZEN
# The revision drops into the same top, so the outline and every signal pin
# stay those of release 1.2's slice.
[frozen]
start = "build/spares/pnr/eca_slice/15_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the slice for lower power at the grade's clock, held to the outline, ports and pins of the 1.0 GHz grade that the top and the chip are built around"
