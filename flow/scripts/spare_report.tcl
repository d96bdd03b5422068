# Spare cell inventory

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the spares by cluster and the registers
set clusters [dict create]
set masters [dict create]
set area 0
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {[regexp {^spare_c([0-9]+)_} $name -> cluster]} {
    dict lappend clusters $cluster [list $x $y]
    dict incr masters [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    lappend registers [list $name $x $y]
  }
}
if {[dict size $clusters] == 0} {
  utl::error FLW 963 "no spare cells in [$block getName]"
}

# Find each cluster's centre and spread
set centres {}
set widest 0
dict for {cluster places} $clusters {
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend centres [list $cluster $cx $cy]
  foreach place $places {
    set reach [expr {abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy)}]
    set widest [expr {max($widest, $reach)}]
  }
}

# Measure the farthest register from its nearest cluster
set farthest 0
set farthest_name ""
foreach register $registers {
  lassign $register name rx ry
  set nearest -1
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 1] - $rx) + abs([lindex $centre 2] - $ry)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name $name
  }
}

# Write the inventory
set total 0
set report [open $::env(SPARE_REPORT) w]
puts $report "Spare cells of [$block getName]\n"
puts $report [format "%-24s %6s" Master Count]
foreach master [lsort [dict keys $masters]] {
  puts $report [format "%-24s %6d" $master [dict get $masters $master]]
  incr total [dict get $masters $master]
}
puts $report [format "%-24s %6d" total $total]
puts $report [format "\nClusters: %d, cell area %.1f um2" [dict size $clusters] [expr {double($area) / $dbu / $dbu}]]
puts $report [format "Widest cluster: a cell %.1f um from its cluster's centre" [expr {double($widest) / $dbu}]]
puts $report [format "Farthest register from a cluster: %.1f um (%s)" [expr {double($farthest) / $dbu}] $farthest_name]
puts $report "\nCluster centres (um)"
foreach centre [lsort -index 0 $centres] {
  lassign $centre cluster cx cy
  puts $report [format "c%s %8.2f %8.2f" $cluster [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
close $report
puts "Spare inventory: $total cells in [dict size $clusters] clusters, written to $::env(SPARE_REPORT)"
