# Setup slack at the spares' pins

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Write each connected spare pin's slack and its net's worst slew, in ps
set stream [open $::env(ECO_SLACK) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_c* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] eq "" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    set slew 0
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      set slew [expr {max($slew, [get_property $other slew_max])}]
    }
    puts $stream "[$inst getName] [[$iterm getMTerm] getName] $slack $slew"
  }
}
close $stream
report_worst_slack -max
