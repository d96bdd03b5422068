# Setup slack at the spares' pins

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Write each connected spare pin's slack in ps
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
    puts $stream "[$inst getName] [[$iterm getMTerm] getName] $slack"
  }
}
close $stream
report_worst_slack -max
