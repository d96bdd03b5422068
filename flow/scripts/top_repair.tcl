# Setup repair after placement

# The flow leaves timing repair to the clock tree stage. The top's long
# wires across the strips are repaired here already, once after the
# placer's own repair and once more after legalization, so that placed
# timing can be judged. Hold waits for the clock tree. The strips have far
# more room than cells, so area is priced low against period.
estimate_parasitics -placement
report_worst_slack -max
set_opt_config -area_per_period 20
repair_timing -setup -verbose
report_worst_slack -max
report_tns
