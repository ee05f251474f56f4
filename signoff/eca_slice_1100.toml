include = ["signoff/eca_slice_1100.limits.toml", "signoff/eca_slice_1100.common.toml"]
design = "designs/eca_slice_1100.json"

# Release 1.4: the 1.1 GHz grade of the slice, laid out again from its own
# RTL tree with its spare field.
[files]
synth = "build/grade_1100/synth/eca_slice/eca_slice.v"
def = "build/grade_1100/spares/pnr/eca_slice/15_final.def"
gds = "build/grade_1100/spares/pnr/eca_slice/eca_slice.gds"

# FROZEN
# The grade drops into the same top, so the outline and every signal pin
# stay those of release 1.2's slice.
[frozen]
start = "build/spares/pnr/eca_slice/15_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the slice for a faster clock, held to the outline, ports and pins of the 1.0 GHz grade that the top and the chip are built around"
