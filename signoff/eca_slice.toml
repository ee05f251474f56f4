include = ["signoff/eca_slice.limits.toml", "signoff/eca_slice.common.toml"]
design = "designs/eca_slice.json"

[files]
synth = "build/synth/eca_slice/eca_slice.v"
def = "build/pnr/eca_slice/15_final.def"
gds = "build/pnr/eca_slice/eca_slice.gds"

