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

# The ECO is a change to the signed-off base layout
[frozen]
start = "build/dtu_handler/results/asap7/dtu_handler/base/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_walk.before_zero$_DFF_P_", "_24106_", "hold9202"]
reason = "the zero-length skip is placed and routed on the base's routed handler with every other cell locked, and the clock tree, the pins and the outline are frozen; u_walk.before_zero is the ECO's new register, which joins an existing leaf net of the tree, and _24106_ and hold9202 are the gate and the hold buffer whose cone the ECO replaced"

# At most 300 cells added, removed, resized or moved
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 300

# The ECO netlist must differ from an RTL that leaves out one changed cone
[[fault]]
patch = "tests/faults/eco_zero_flag_cone.patch"
fails = "rtl"
