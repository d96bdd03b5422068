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

# Time the level on its extraction in sign-off's setting
read_spef $::env(VIEW_SPEF)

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

# Write each clock's register count and mean latency
# A parent counts its port budgets from the mean clock arrival over its own
# registers and this level's, as flat timing does. The latency is given at
# several input transitions at the clock port: at FF it grows by about
# 0.3 ps for each ps of transition, and the top's tree reaches the clock
# pins with 7 to 15 ps.
source [file join [file dirname [info script]] clock_latency.tcl]
set scene [[lindex [sta::scenes] 0] name]
set clock_figures [open [file join $results ${design}_${corner}_clocks.txt] w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pins [own_register_clocks $clock_name]
  if {[llength $pins] == 0} {
    continue
  }
  set table {}
  foreach transition {0 10 20 40 80} {
    set_input_transition $transition [get_ports $clock_name]
    lappend table $transition [format %.3f [mean_clock_latency $pins $scene $clock_name]]
  }
  puts $clock_figures [list $clock_name [llength $pins] $table]
  puts "Timing view: $clock_name reaches [llength $pins] registers, mean latency $table (ps against ps of transition)"
}
close $clock_figures
