include = ["signoff/eca_top.limits.toml", "signoff/eca_top.common.toml"]
design = "designs/eca_top.json"

[files]
synth = "build/synth/eca_top/eca_top.v"
def = "build/pnr/eca_top/15_final.def"
gds = "build/pnr/eca_top/eca_top.gds"
