# After detailed placement

# Legalizing moved repeaters off the lines that repair had chosen, so
# repair runs again and the new cells are legalized.
source [file join [file dirname [info script]] top_repair.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
