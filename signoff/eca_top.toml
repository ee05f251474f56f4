include = ["signoff/eca_top.limits.toml", "signoff/eca_top.common.toml"]
design = "designs/eca_top.json"

[files]
synth = "build/synth/eca_top/eca_top.v"
def = "build/pnr/eca_top/15_final.def"
gds = "build/pnr/eca_top/eca_top.gds"

# Release 1.0 slice. Its LEF, GDS and timing views come from the slice layout.
[[macro]]
name = "eca_slice"
lef = "build/pnr/eca_slice/views/eca_slice.lef"
gds = "build/pnr/eca_slice/eca_slice.gds"
lib = { slow = "build/pnr/eca_slice/views/eca_slice_SS.lib", typical = "build/pnr/eca_slice/views/eca_slice_TT.lib", fast = "build/pnr/eca_slice/views/eca_slice_FF.lib" }
