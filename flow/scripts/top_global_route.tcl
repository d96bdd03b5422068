# Trial global route of a placed top

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] top_wire_rc.tcl]

# Route with the flow's layers and margins
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(ROUTE_REPORT) \
  -guide_file $::env(ROUTE_GUIDES)

# Time with the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
write_def $::env(ROUTE_DEF)
