# Bouar-DTU handler partition, ECO revision (zero-length skip)
# Judged in the ECO tree (make eco-tree), whose RTL, bench and design
# description carry the patches in eco/: run it from that tree's root.
# The tree's build folder links to the layouts and to the ECO's synthesis
# and sign-off folders.
include = ["signoff/dtu_handler.limits.toml", "signoff/dtu_handler.common.toml"]
design = "designs/dtu_handler.json"

[files]
synth = "build/eco_synth/dtu_handler/synth/dtu_handler.v"
def = "build/dtu_handler/results/asap7/dtu_handler/eco/6_final.def"
gds = "build/dtu_handler/results/asap7/dtu_handler/eco/6_final.gds"

# The ECO is a metal-only change to the signed-off base layout
[frozen]
start = "build/dtu_handler/results/asap7/dtu_handler/base/6_final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the zero-length skip is wired onto the base's spare cells, so every cell keeps its master, place and orientation, fill included, and only wires and vias change; the new register is a spare flop that was on its clock leaf and scan chain from the start"

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO netlist must differ from an RTL that leaves out one changed cone
[[fault]]
patch = "tests/faults/eco_zero_flag_cone.patch"
fails = "rtl"
