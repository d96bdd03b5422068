# Base timing at the patch's ports

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_BASE_ODB)
read_spef $::env(ECO_BASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Count from the spare flops' mean clock arrival
# A new register's data input is due a setup time before its clock's early
# arrival, counted from the late one.
set late {}
set early {}
foreach pin [get_pins -quiet spare_c*_sdfh_*/CLK] {
  lappend late [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
set latency [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set register_delay [expr {$::env(ECO_SETUP_TIME) + $latency - [tcl::mathop::+ {*}$early] / [llength $early]}]
set period [get_property [get_clocks clk] period]

# Write an input delay for each driver and an output delay for each load
set sdc [open $::env(ECO_PATCH_SDC) w]
puts $sdc "create_clock -name clk -period $period"
set moves [dict create]
set stream [open $::env(ECO_PATCH_TSV)]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "move"} {
    dict lappend moves [lindex $fields 4] "[lindex $fields 1]/[lindex $fields 2]"
  }
}
close $stream
set stream [open $::env(ECO_PATCH_PORTS)]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] port direction kind first second
  if {$direction eq "in"} {
    set delay 0
    if {$kind eq "pin" && [get_cells -quiet $first] ne ""} {
      set arrival [get_property [get_pins "$first/$second"] arrival_max_rise]
      set arrival [expr {max($arrival, [get_property [get_pins "$first/$second"] arrival_max_fall])}]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        set delay [expr {max(0, $arrival - $latency)}]
      }
    }
    puts $sdc [format "set_input_delay -clock clk %.1f \[get_ports %s\]" $delay $port]
  } else {
    set delay $register_delay
    foreach load [expr {[dict exists $moves $first] ? [dict get $moves $first] : {}}] {
      set required [get_property [get_pins $load] required_max]
      if {$required ne "" && $required ne "INF" && $required ne "-INF"} {
        set delay [expr {[dict exists $moves $first] && $delay == $register_delay ? $period + $latency - $required : max($delay, $period + $latency - $required)}]
      }
    }
    puts $sdc [format "set_output_delay -clock clk %.1f \[get_ports %s\]" $delay $port]
  }
}
close $sdc
puts "Patch timing: clock latency [format %.1f $latency] ps, constraints in $::env(ECO_PATCH_SDC)"
