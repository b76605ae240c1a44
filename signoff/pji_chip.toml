include = ["signoff/pji_chip.limits.toml", "signoff/pji_chip.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/pji_chip.v"
def = "build/flow/final/pji_chip.def"
gds = "build/flow/final/pji_chip.gds"
