include = ["signoff/pji_chip.limits.toml", "signoff/pji_chip.common.toml"]
name = "pji_chip_r14"
design = "build/r14_src/design.json"

[files]
synth = "build/r14/synth/pji_chip.v"
def = "build/r14/final/pji_chip.def"
gds = "build/r14/final/pji_chip.gds"
