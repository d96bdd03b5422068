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

# Let the repair size the kept buffers
# The buffers that lay out the long buses (the climbs over H0, the column
# branches and the leads over H7) and their wires are kept from repair, so
# that no buffer lands in a channel. Their wires stay kept, but the buffers
# may now be sized: at sign-off of run 42 the far ends of five such wires,
# which the router had led round to a free M7 track, were 0.03 to 0.15 ns
# over the slew limit.
set kept_buffers [get_cells -quiet {hub_crossing_* u_handler0_lead_* u_handler7_lead_* dist_column*}]
puts "ECO: [llength $kept_buffers] kept buffers may be sized"
unset_dont_touch $kept_buffers

source [file join [file dirname [info script]] top_kept_nets.tcl]
source $::env(ROUTED_REPAIR_TCL)

puts "ECO: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
puts "ECO: [expr {[clock seconds] - $eco_start}] s"
