# Flat timing across the hierarchy

# Read the session's mode, corner and inputs
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
set top_netlist $::env(CHECK_TOP_NETLIST)
set handler_netlist $::env(CHECK_HANDLER_NETLIST)
set top_spef $::env(CHECK_TOP_SPEF)
set handler_spef $::env(CHECK_HANDLER_SPEF)
set sdc_file $::env(CHECK_SDC)
set libs $::env(CHECK_LIBS)
set handler_count 8
set failures 0
set checked 0
file mkdir $out_dir
set result_file [file join $out_dir result.txt]
file delete $result_file
set results [dict create mode $mode corner $corner complete 0]

source [file join [file dirname [info script]] check_report.tcl]

proc write_results {} {
  global results result_file failures
  dict set results failed $failures
  set stream [open $result_file w]
  dict for {key value} $results {
    puts $stream "$key $value"
  }
  close $stream
}

# End the session at a rule that can't go on, and leave the result incomplete
proc stop {rule message} {
  global mode corner checked failures
  fail $rule $message
  write_results
  puts "Flat timing: $mode at $corner stopped, $checked rules checked, $failures failed"
  exit 1
}

proc ps {value} {
  return [format "%.2f ps" $value]
}

puts "Flat timing: $mode at $corner"

# Check the inputs before reading any
if {[llength $libs] == 0} {
  stop inputs "no Liberty files given for $corner"
}
set missing {}
foreach file [concat $libs [list $top_netlist $handler_netlist $top_spef $handler_spef $sdc_file]] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  stop inputs "missing, unreadable or empty: [join $missing {, }]"
}

# Check that each SPEF describes its own level
proc spef_design {file} {
  set stream [open $file]
  set head [read $stream 4096]
  close $stream
  if {[regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> name]} {
    return $name
  }
  return ""
}
foreach {file level} [list $top_spef dtu_top $handler_spef dtu_handler] {
  set design [spef_design $file]
  if {$design ne $level} {
    stop inputs "$file describes '$design', expected $level"
  }
}
pass inputs "[llength $libs] Liberty files, both netlists, both SPEF files and the $mode constraints"

# Read the corner's libraries and both netlists
# No LEF is read, so the design links from Liberty alone and the handler
# instances take the handler's netlist, not its abstract.
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    stop inputs "cannot read $lib: $message"
  }
}
foreach netlist [list $handler_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    stop inputs "cannot read $netlist: $message"
  }
}

# Link with the hierarchy kept, which read_spef -path needs
# A cell that no Liberty file holds links as an empty box, so every leaf
# cell is looked up below.
if {[catch {link_design -hier dtu_top} message]} {
  stop link "dtu_top does not link from the netlists: $message"
}
set handlers [get_cells -quiet -filter "ref_name == dtu_handler" *]
set names [lsort -dictionary [lmap cell $handlers {get_full_name $cell}]]
set hollow {}
foreach cell $handlers {
  if {![get_property $cell is_hierarchical] || [llength [get_cells -quiet [get_full_name $cell]/*]] == 0} {
    lappend hollow [get_full_name $cell]
  }
}
if {[llength $handlers] != $handler_count} {
  stop link "[llength $handlers] instances of dtu_handler, expected $handler_count"
}
if {[llength $hollow] > 0} {
  stop link "handler instances without their netlist: [join $hollow {, }]"
}
set leaf_cells [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]
set untimed {}
foreach cell $leaf_cells {
  if {[$cell liberty_cell] eq "NULL"} {
    lappend untimed [get_full_name $cell]
  }
}
if {[llength $untimed] > 0} {
  stop link "[llength $untimed] cells have no $corner Liberty model, such as [lrange $untimed 0 2]"
}
pass link "dtu_top with $handler_count handlers ([join $names {, }]), [llength $leaf_cells] leaf cells, each with a $corner Liberty model"

# Read the top's parasitics, then the handler's once for each instance
if {[catch {read_spef $top_spef} message]} {
  stop parasitics "cannot read $top_spef: $message"
}
foreach name $names {
  if {[catch {read_spef -path $name $handler_spef} message]} {
    stop parasitics "cannot read $handler_spef at $name: $message"
  }
}

# Count drivers without parasitics whose net has a load
# Unread input ports and unused outputs such as a half adder's carry drive
# no load or no net at all, so they need no parasitics and are only counted.
proc net_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [$pin net]
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return [get_nets -quiet -of_objects $port]
  }
  return ""
}
proc has_load {net} {
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  stop parasitics "the annotation report could not be read"
}
regexp {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> listed
set loaded {}
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [net_of $name]
  if {$net eq ""} {
    lappend loaded "$name (not found)"
  } elseif {$net ne "NULL" && [has_load $net]} {
    lappend loaded $name
  }
}
set stream [open [file join $out_dir unannotated.txt] w]
puts $stream [join $loaded "\n"]
close $stream
dict set results unannotated_loaded [llength $loaded]
dict set results partially_annotated $partial
if {[llength $loaded] > 0 || $partial > 0} {
  fail parasitics "[llength $loaded] loaded nets without parasitics and $partial partially annotated, such as [lrange $loaded 0 2] (see unannotated.txt)"
} else {
  pass parasitics "every loaded net is annotated; $unannotated drivers without parasitics drive no load"
}

# Read the mode's constraints behind a built clock tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop constraints "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]
pass constraints "$sdc_file with clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] {, }] propagated"

# Name the register that each clock's port budgets count from
# The flat netlist puts the handlers' registers into the mean arrival, so
# the reference can differ from the one of the top's own sign-off.
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    set reference [get_full_name [lindex $words $at+1]]
    set mean [mean_clock_arrival $clock]
    dict set results reference_$clock $reference
    dict set results mean_arrival_$clock $mean
    note constraints "port budgets of $clock count from $reference, nearest the mean arrival of [ps $mean]"
  } else {
    note constraints "port budgets of $clock count from the clock's edge"
  }
}

# Find the worst path of one side, as start, end and slack
proc worst_path {side args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 2]} {
      set worst [list [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] $slack]
    }
  }
  return $worst
}

# Judge setup and hold
foreach {side check} {max setup min hold} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set violators [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  dict set results ${check}_wns $wns
  dict set results ${check}_tns $tns
  dict set results ${check}_violators $violators
  set worst [worst_path $side]
  set summary "worst slack [ps $wns], TNS [ps $tns], $violators failing endpoints"
  if {$worst ne ""} {
    append summary ", worst path [lindex $worst 0] to [lindex $worst 1]"
  }
  if {$wns < 0} {
    fail $check $summary
  } else {
    pass $check $summary
  }
}

# Judge the paths that enter or leave a handler
# Each handler pin is a hierarchical pin, so a search through the input pins
# finds the paths that enter a handler and one through the output pins finds
# those that leave one. A path that leaves a handler and comes back counts
# in both.
set handler_inputs [get_pins -quiet -filter "direction == input" [lmap name $names {string cat $name /*}]]
set handler_outputs [get_pins -quiet -filter "direction == output" [lmap name $names {string cat $name /*}]]
foreach {side check} {max setup min hold} {
  foreach {direction pins} [list entering $handler_inputs leaving $handler_outputs] {
    set worst [worst_path $side -through $pins]
    if {$worst eq ""} {
      note crossing "no $check path $direction a handler"
      continue
    }
    lassign $worst start end slack
    dict set results ${check}_${direction}_wns $slack
    set message "$check paths $direction a handler: worst slack [ps $slack], $start to $end"
    if {$slack < 0} {
      fail crossing $message
    } else {
      pass crossing $message
    }
  }
}

# Judge hold on the top's port paths against their own margin
# The port budgets count from the mean arrival over all registers, which a
# handler revision moves by about three quarters of its own shift, so these
# paths keep a margin where the rest need only meet.
set port_margin $::env(CHECK_PORT_HOLD)
foreach {direction through} [list "from the inputs" [list -from [all_inputs]] "to the outputs" [list -to [all_outputs]]] {
  set worst [worst_path min {*}$through]
  if {$worst eq ""} {
    note ports "no hold path $direction"
    continue
  }
  lassign $worst start end slack
  dict set results hold_[lindex $direction end]_wns $slack
  set message "hold $direction: worst slack [ps $slack] against [ps $port_margin], $start to $end"
  if {$slack < $port_margin} {
    fail ports $message
  } else {
    pass ports $message
  }
}

# Write the reports
proc report_to {file script} {
  global out_dir
  with_output_to_variable text {uplevel #0 $script}
  set stream [open [file join $out_dir $file] w]
  puts $stream $text
  close $stream
}
set fields {input_pin cap slew}
report_to setup.rpt {
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 3 -fields $fields -format full_clock_expanded
}
report_to hold.rpt {
  report_checks -path_delay min -group_path_count 20 -format end
  report_checks -path_delay min -group_path_count 3 -fields $fields -format full_clock_expanded
}
report_to crossing.rpt {
  foreach side {max min} {
    foreach pins [list $handler_inputs $handler_outputs] {
      report_checks -path_delay $side -through $pins -group_path_count 10 -format end
      report_checks -path_delay $side -through $pins -fields $fields -format full_clock_expanded
    }
  }
}

dict set results complete 1
write_results
puts "Flat timing: $mode at $corner, $checked rules checked, $failures failed; reports in $out_dir"
if {$failures > 0} {
  exit 1
}
