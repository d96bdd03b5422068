# Walk register timing of a handler

# Read one corner and the handler
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)

# Time a routed handler on its SPEF with the built tree, a placed one on
# the placement estimate with an ideal clock
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(TIMING_SDC)
  source $::env(TIMING_WIRE_RC)
  estimate_parasitics -placement
}

# Turn a path's seconds into picoseconds
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Gather the data pins of the walk registers, and the step's among them
set walk_pins {}
set step_pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![string match u_walk.* $name]} {
    continue
  }
  lappend walk_pins $pin
  if {[regexp {^u_walk\.(block_addr|block_offset|row_addr|position)\[[0-9]+\]\S*/D$} $name]} {
    lappend step_pins $pin
  }
}
if {[llength $walk_pins] == 0 || [llength $step_pins] == 0} {
  puts "Walk timing: FAIL no walk registers found under u_walk"
  exit 1
}

# Mark the clock pins of all registers
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

# Describe the worst setup path into a set of pins
# The path's pins run from the end back to the clock port, so they are
# turned round and cut at the launching register's clock pin.
proc worst_path {pins} {
  global clock_pins
  set path_end [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  set path_pins [lreverse [[$path_end path] pins]]
  set first 0
  for {set index 0} {$index < [llength $path_pins]} {incr index} {
    if {[dict exists $clock_pins [get_full_name [lindex $path_pins $index]]]} {
      set first $index
    }
  }
  set path_pins [lrange $path_pins $first end]

  # List the data path's cells, both registers among them
  set cells {}
  set masters {}
  foreach pin $path_pins {
    set cell [$pin instance]
    set name [get_full_name $cell]
    if {$name ne "" && [lsearch -exact $cells $name] < 0} {
      lappend cells $name
      lappend masters [get_property $cell ref_name]
    }
  }
  set start [get_full_name [lindex $path_pins 0]]
  set registers [expr {[dict exists $clock_pins $start] ? 2 : 1}]
  set slvt {}
  foreach cell $cells master $masters {
    if {[string match *_SL $master]} {
      lappend slvt "$cell ($master)"
    }
  }
  return [dict create slack [picoseconds [$path_end slack]] start $start \
    end [get_full_name [lindex $path_pins end]] levels [expr {[llength $cells] - $registers}] \
    cells [llength $cells] masters $masters slvt $slvt]
}

# Find the worst paths
set walk [worst_path $walk_pins]
set step [worst_path $step_pins]
set worst [format %.1f [worst_slack -max]]
set worst_end [get_full_name [[lindex [find_timing_paths -path_delay max -group_path_count 1] 0] pin]]

# Report the worst walk path in full
report_checks -path_delay max -to $walk_pins -format full -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to $walk_pins -format end -group_path_count 10

# Write the figures, one name and value a line
set out [open $::env(TIMING_OUT) w]
puts $out "walk_data_pins\t[llength $walk_pins]"
foreach {prefix path} [list walk $walk step $step] {
  puts $out "${prefix}_slack\t[dict get $path slack]"
  puts $out "${prefix}_start\t[dict get $path start]"
  puts $out "${prefix}_end\t[dict get $path end]"
  puts $out "${prefix}_levels\t[dict get $path levels]"
  puts $out "${prefix}_cells\t[dict get $path cells]"
  puts $out "${prefix}_slvt_count\t[llength [dict get $path slvt]]"
  puts $out "${prefix}_slvt\t[join [dict get $path slvt] {, }]"
  puts $out "${prefix}_masters\t[join [dict get $path masters] { }]"
}
puts $out "worst_slack\t$worst"
puts $out "worst_end\t$worst_end"
close $out

puts "Walk timing: [llength $walk_pins] data pins of walk registers, [llength $step_pins] of them the step's"
foreach {label path} [list "walk registers" $walk "step registers" $step] {
  puts [format "Walk timing: %s slack %s ps, %s -> %s, %d logic levels, %d SLVT of %d cells" $label \
    [dict get $path slack] [dict get $path start] [dict get $path end] [dict get $path levels] \
    [llength [dict get $path slvt]] [dict get $path cells]]
}
puts "Walk timing: handler worst setup slack $worst ps at $worst_end"
