# Timing ECO on the routed top, ahead of the fillers
#
# Timing is repaired after the tree on estimated wires. Routing then takes
# detours round the congested hub and strips, and the distribution's long
# wires to the far handlers came out up to 140 ps slower than estimated
# (run 41: -106.3 ps at u_handler6/pkt_data[32] after routing, +34.9 ps on
# estimates after the tree). This stage reads the routed database, and the
# router's repair hook extracts its wires and repairs setup, hold, slew and
# capacitance against them, routing each round's changes again and keeping
# a round only if it gained. The route stage's database stays as it was, so
# the stage restarts from it.

set eco_start [clock seconds]

# Time with the built tree and the port budgets counted from it
# The constraints count the port budgets from the registers' mean arrival
# only once the tree is declared built.
set ::clock_tree_built 1
source $::env(DTU_SDC_FILE)
set_propagated_clock [all_clocks]

puts "ECO: before repair, on the router's estimate"
report_worst_slack -max
report_worst_slack -min

source $::env(ROUTED_REPAIR_TCL)

puts "ECO: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
puts "ECO: [expr {[clock seconds] - $eco_start}] s"
