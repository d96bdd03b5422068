# Attach SRAM clock pins and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hang each SRAM clock pin on the nearest leaf of its register tree
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name net_name registers
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best "NULL"
  set best_distance 0
  set leaves {}
  foreach register $registers {
    dict set leaves [[[$block findInst $register] findITerm CLK] getNet] 1
  }
  foreach leaf [dict keys $leaves] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    set best [$block findNet $net_name]
  }
  $iterm connect $best
}
set ::clock_tree_built 1

# Stitch the scan chains again, leaf by leaf
source [file join [file dirname [info script]] scan_stitch.tcl]

# Time with the built tree
source $::env(DTU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sum the hold misses on an SRAM's inputs and find its worst setup slack
proc sram_slacks {inst hold_margin} {
  set hold 0.0
  set setup 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || [get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $setup} {
      set setup $slack
    }
    if {[$iterm isInputSignal]} {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $hold_margin} {
        set hold [expr {$hold + $slack - $hold_margin}]
      }
    }
  }
  return [list $hold $setup]
}

# Move each SRAM clock pin to the tree net that serves its hold best
# Every SRAM input needs 50 ps of hold at every corner, which the leaf nets
# give only with about four hold buffers an input. Each buffered net of the
# same clock within reach is tried, and the one that leaves the least hold
# to repair on the SRAM's inputs wins, as long as setup through the SRAM
# keeps SRAM_CLOCK_SETUP_KEEP, or where the leaf had less, gets no worse.
# Gated branches are not candidates.
set reach [expr {int($::env(SRAM_CLOCK_REACH) * $dbu)}]
set setup_keep $::env(SRAM_CLOCK_SETUP_KEEP)
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name net_name registers
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # Collect the nets of the tree from its root through buffers alone
  set candidates {}
  set pending [list [$block findNet $net_name]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
          lappend candidates $net
        }
      }
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
        set output [[$cell findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }

  # Time the SRAM on each candidate
  set start [$iterm getNet]
  lassign [sram_slacks $inst $::env(HOLD_SLACK_MARGIN)] best_hold best_setup
  set best $start
  set floor [expr {min($setup_keep, $best_setup)}]
  puts [format "Clock tree: %s/%s on the leaf %s, hold to repair %.0f, setup %.1f, %d nets within reach" \
    $inst_name $pin_name [$start getName] $best_hold $best_setup [llength $candidates]]
  foreach net $candidates {
    if {$net eq $start} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    lassign [sram_slacks $inst $::env(HOLD_SLACK_MARGIN)] hold setup
    if {$setup >= $floor && $hold > $best_hold} {
      set best $net
      set best_hold $hold
      set best_setup $setup
    }
  }
  $iterm disconnect
  $iterm connect $best

  # Give the chosen net a strong driver
  # The SRAM's clock pin can lie 50 um from the net's buffer, and with a
  # leaf's own size the routed clock edge at the typical corner came out at
  # 77 ps at the leaf's registers, over sign-off's 60 ps.
  foreach driver [$best getITerms] {
    set cell [$driver getInst]
    if {[$driver isOutputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
      $cell swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
    }
  }
  estimate_parasitics -placement
  puts [format "Clock tree: %s/%s on %s, hold to repair %.0f, setup %.1f" $inst_name $pin_name [$best getName] \
    $best_hold $best_setup]
}
puts "Before repair:"
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
