# After the clock tree

set block [ord::get_db_block]
set ::clock_tree_built 1

# Stitch the top's chains again, leaf by leaf
source [file join [file dirname [info script]] top_scan_stitch.tcl]

# Time with the built tree
# The constraints are read again, so that the port budgets count from the
# registers' mean arrival with the tree in place.
source $::env(DTU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree against the handlers' own latency
# A handler's Liberty view gives the latency from its clk pin to its
# registers. The top's registers should be clocked that much after a
# handler's pin, so that paths into and out of the handlers are balanced.
# The reports only inform, so a report that this build lacks is skipped.
foreach handler {u_handler0 u_handler3 u_handler6 u_handler7} {
  if {[catch {report_checks -path_delay min -through [get_pins $handler/clk] -format full_clock_expanded -group_path_count 1} message]} {
    puts "Clock tree: no clock path report through $handler/clk ($message)"
  }
}
if {[catch {report_clock_latency -include_internal_latency} message]} {
  puts "Clock tree: no latency report ($message)"
}
report_clock_skew

# Repair slew and capacitance on the restitched chains
# The chains are stitched again above, after the repair of the placement
# stage, so their new wires had none: sign-off of run 38 found 32 pins over
# the slew limit, scan inputs among them. The same repair, at the same
# margin, is run again here, before timing repair.
repair_design_helper
estimate_parasitics -placement

puts "Before repair:"
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners, then legalize
# Hold repair stopped at its default share of 20% of the instances (14,760
# buffers) with the short paths between the gated branches and the port
# inputs still in it, so it gets 30%.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
