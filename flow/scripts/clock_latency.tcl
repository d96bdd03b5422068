# Register clock latency

# Clock pins of a level's own registers on a clock's rising edge
# Macros and clock gates are left out, as sign-off's mean arrival leaves
# them out.
proc own_register_clocks {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

# Early and late clock arrival at a pin in one scene
proc clock_arrivals {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "([get_name [get_clocks $clock]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising $clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [list $early $late]
}

# Clock latency at a pin in one scene, midway between early and late
proc clock_latency {pin scene clock} {
  lassign [clock_arrivals $pin $scene $clock] early late
  return [expr {($early + $late) / 2.0}]
}

# Mean latency of a set of clock pins in one scene
proc mean_clock_latency {pins scene clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_latency $pin $scene $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}
