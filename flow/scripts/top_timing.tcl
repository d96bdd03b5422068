# Top timing at a placed stage

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] top_wire_rc.tcl]
estimate_parasitics -placement

# Summaries
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts "Instances: [llength [[ord::get_db_block] getInsts]]"

# Worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew input_pins} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
