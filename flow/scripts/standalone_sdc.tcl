# Constraints of a mode for the integrator

# Read the slow corner and the routed level
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# Apply the mode's constraints with the tree built
# The port budgets follow the clock tree's arrival at the registers, so they
# are evaluated here on the routed level and written out with their
# reference pins and delays as numbers. With SDC_WRITTEN set, the session
# reads a written file back instead, to show that it stands alone.
set ::clock_tree_built 1
if {[info exists ::env(SDC_WRITTEN)]} {
  read_sdc $::env(SDC_WRITTEN)
} else {
  read_sdc $::env(SDC_MODE)
  write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
  puts "Standalone SDC: wrote $::env(SDC_OUT)"
}

# Report the slacks for the comparison
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
