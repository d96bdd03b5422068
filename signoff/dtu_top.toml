# Bouar-DTU top level
include = ["signoff/dtu_top.limits.toml", "signoff/dtu_top.common.toml"]
design = "design.json"

[files]
synth = "build/dtu_top/synth/dtu_top.v"
def = "build/dtu_top/results/asap7/dtu_top/base/6_final.def"
gds = "build/dtu_top/results/asap7/dtu_top/base/6_final.gds"

# Hardened handler partition, eight instances
[[macro]]
name = "dtu_handler"
lef = "build/dtu_handler/results/asap7/dtu_handler/base/dtu_handler.lef"
gds = "build/dtu_handler/results/asap7/dtu_handler/base/6_final.gds"
lib = { slow = "build/dtu_handler/results/asap7/dtu_handler/base/dtu_handler_slow.lib", typical = "build/dtu_handler/results/asap7/dtu_handler/base/dtu_handler_typical.lib", fast = "build/dtu_handler/results/asap7/dtu_handler/base/dtu_handler_fast.lib" }
