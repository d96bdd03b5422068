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
  puts [format "Clock tree: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Time with the built tree
set ::clock_tree_built 1
source $::env(DTU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
