include = ["signoff/choiseul_pds.limits.toml", "signoff/choiseul_pds.common.toml", "signoff/choiseul_pds.modes.toml"]
design = "design.json"

[files]
synth = "build/synth/choiseul_pds.v"
def = "build/final/choiseul_pds.def"
gds = "build/final/choiseul_pds.gds"

