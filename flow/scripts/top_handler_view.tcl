# Interim handler views

# Used only until the handler flow writes its own abstract. The placed
# handler is timed with ideal clocks and placement parasitics, so every
# figure at the top that rests on these views is an estimate.
read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Read constraints without the port driver
# The driver's delay would be counted into every arc of the model.
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
set sdc [file join $::env(VIEW_DIR) view.sdc]
set stream [open $sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $stream $line
  }
}
close $stream
read_sdc $sdc

# Estimate wires
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Write the views
write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) dtu_handler.lef]
write_timing_model -library_name dtu_handler_$::env(VIEW_CORNER) \
  [file join $::env(VIEW_DIR) dtu_handler_$::env(VIEW_CORNER).lib]
puts "Handler views: written to $::env(VIEW_DIR)"
