# Bouar-DTU top level, ECO revision (zero-length skip)
# Judged in the ECO tree (make eco-tree), whose RTL, bench and design
# description carry the patches in eco/: run it from that tree's root.
# The tree's build folder links to the layouts and to the ECO's synthesis
# and sign-off folders. The top is the base's routed top as it stands, with
# the ECO handler's views and GDS.
include = ["signoff/dtu_top.limits.toml", "signoff/dtu_top.common.toml"]
design = "design.json"

[files]
synth = "build/dtu_top/synth/dtu_top.v"
def = "build/dtu_top/results/asap7/dtu_top/eco/6_final.def"
gds = "build/dtu_top/results/asap7/dtu_top/eco/6_final.gds"

# Hardened handler partition, eight instances, ECO revision
[[macro]]
name = "dtu_handler"
lef = "build/dtu_handler/results/asap7/dtu_handler/eco/dtu_handler.lef"
gds = "build/dtu_handler/results/asap7/dtu_handler/eco/6_final.gds"
lib = { slow = "build/dtu_handler/results/asap7/dtu_handler/eco/dtu_handler_slow.lib", typical = "build/dtu_handler/results/asap7/dtu_handler/eco/dtu_handler_typical.lib", fast = "build/dtu_handler/results/asap7/dtu_handler/eco/dtu_handler_fast.lib" }
report = "build/eco_signoff/dtu_handler_eco/report.json"

# The top does not change
# Its final layout is a copy of the base's, which sign-off does not compare
# with itself, so the start is the base's final netlist, and the ECO stage
# checks that the layout is the base's byte for byte.
[frozen]
start = "build/dtu_top/results/asap7/dtu_top/base/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the ECO changes only the inside of the handler; the top's routed database is reused as it stands"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 0
