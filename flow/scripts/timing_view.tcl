# Timing view of a hardened level at one corner

# Only this corner's libraries are loaded. With several corners in one
# session every view gets the slow corner's clock-to-output.
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set results $::env(VIEW_RESULTS)
puts "Timing view: $design at the $corner corner"

# Read the libraries and the routed level
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db [file join $results 6_final.odb]
read_spef [file join $results 6_final.spef]

# Read the functional constraints without the port drivers
# write_timing_model counts an input's driving cell into every arc from that
# input, which would make the top's paths into the block look slower by the
# driver and its hold look better than it is.
set stream [open $::env(VIEW_SDC)]
set constraints [read $stream]
close $stream
set view_sdc [file join $results ${design}_${corner}_view.sdc]
set stream [open $view_sdc w]
puts $stream [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {}]
close $stream
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Leave the source latency out, since the model holds the tree's delay
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the Liberty view, and the abstract once
write_timing_model -library_name ${design}_${corner} -cell_name $design \
  [file join $results ${design}_${corner}.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $results $design.lef]
}
puts "Timing view: wrote ${design}_${corner}.lib"
