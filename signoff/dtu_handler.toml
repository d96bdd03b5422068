# Bouar-DTU handler partition
include = ["signoff/dtu_handler.limits.toml", "signoff/dtu_handler.common.toml"]
design = "designs/dtu_handler.json"

[files]
synth = "build/dtu_handler/synth/dtu_handler.v"
def = "build/dtu_handler/results/asap7/dtu_handler/base/6_final.def"
gds = "build/dtu_handler/results/asap7/dtu_handler/base/6_final.gds"
