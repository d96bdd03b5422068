# Setup repair and walk step slack after placement

# Bar the flow's barred cells, which this stage does not do itself
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup against the flow's targets, the walk step's tighter one
# among them, and legalize
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the paths into the walk engine's address, offset and position
# registers against the sign-off target, without the flow's tighter bound,
# then put the bound back
set walk_ends [get_pins {u_walk.block_addr*/D u_walk.block_offset*/D
  u_walk.row_addr*/D u_walk.position*/D}]
unset_path_exceptions -to $walk_ends

set walk_report [file join $::env(REPORTS_DIR) 3_walk_slack.rpt]
report_checks -path_delay max -corner slow -to $walk_ends -format end -group_path_count 10 > $walk_report
report_checks -path_delay max -corner slow -to $walk_ends -format full_clock_expanded >> $walk_report

# Find the worst walk endpoint
set worst ""
set worst_pin ""
foreach pin $walk_ends {
  set slack [get_property $pin slack_max]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
puts [format "Walk step: worst setup slack %.1f ps at %s against the sign-off target" $worst $worst_pin]

source $::env(DTU_CONSTRAINTS_DIR)/dtu_handler.walk.sdc
