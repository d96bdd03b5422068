# Spare cells

# Clusters of the kit in SPARE_KIT (master:count) stand on a grid of
# SPARE_PITCH um and over the units in SPARE_DENSE (unit:clusters). Gates
# and tie cells keep dont_touch with their outputs open. Spare flops stay
# free, because a dont_touch flop stops the tree builder, and the caller
# stitches them into the chains.
if {![info exists ::env(SPARE_KIT)] || [string trim $::env(SPARE_KIT)] eq ""} {
  puts "Spare cells: none, since the level names no kit"
  return
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set vt $::env(SPARE_VT)
set pitch [expr {int($::env(SPARE_PITCH) * $dbu)}]

proc spare_master {db name vt} {
  set master [$db findMaster "${name}_ASAP7_75t_$vt"]
  if {$master eq "NULL"} {
    utl::error FLW 960 "spare master $name not found"
  }
  return $master
}

# Row segments by their lower edge: a place is free if a row holds it
set rows [dict create]
set row_height 0
set row_base ""
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  if {$row_base eq "" || [$box yMin] < $row_base} {
    set row_base [$box yMin]
  }
}
proc in_rows {x y margin} {
  upvar rows rows row_height row_height row_base row_base
  set key [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
  if {![dict exists $rows $key]} {
    return 0
  }
  foreach segment [dict get $rows $key] {
    lassign $segment x0 x1
    if {$x >= $x0 + $margin && $x <= $x1 - $margin} {
      return 1
    }
  }
  return 0
}

# Cells whose wires run on fixed tracks, which the spares must keep clear of
# The top's kept buffers stand where their wires run straight, a climb over
# H0 on its own M7 track. A cluster legalized onto them moved some by a
# site, two climbs took one track, and detailed routing stalled at 11,000
# shorts, also with the clusters 10 um clear of them. No place within
# SPARE_KEEP_OUT um of a cell named in SPARE_KEEP_CELLS takes a cluster.
set keep_out [expr {int([expr {[info exists ::env(SPARE_KEEP_OUT)] ? $::env(SPARE_KEEP_OUT) : 0}] * $dbu)}]
set bin [expr {int(10 * $dbu)}]
set kept [dict create]
proc kept_cell {name} {
  foreach pattern $::env(SPARE_KEEP_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
if {$keep_out > 0} {
  foreach inst [$block getInsts] {
    if {[kept_cell [$inst getName]]} {
      lassign [$inst getLocation] x y
      dict lappend kept "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
    }
  }
}
proc near_kept {x y} {
  upvar kept kept keep_out keep_out bin bin
  if {$keep_out == 0} {
    return 0
  }
  set reach [expr {$keep_out / $bin + 1}]
  for {set i [expr {$x / $bin - $reach}]} {$i <= $x / $bin + $reach} {incr i} {
    for {set j [expr {$y / $bin - $reach}]} {$j <= $y / $bin + $reach} {incr j} {
      if {![dict exists $kept "$i $j"]} {
        continue
      }
      foreach place [dict get $kept "$i $j"] {
        if {abs([lindex $place 0] - $x) < $keep_out && abs([lindex $place 1] - $y) < $keep_out} {
          return 1
        }
      }
    }
  }
  return 0
}

# Registers and their units
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    lassign [$inst getLocation] x y
    lappend registers [list [$inst getName] $x $y]
  }
}

# The regular grid. A grid point that no row holds moves to the nearest
# free place within half a pitch (narrow strips between macros), and is
# dropped if none is free or another cluster already stands that close.
set core [$block getCoreArea]
set margin [expr {int(1 * $dbu)}]
set step [expr {int(1 * $dbu)}]
set points {}
proc near_point {points x y distance} {
  foreach point $points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $distance} {
      return 1
    }
  }
  return 0
}
proc free_place {x y radius} {
  upvar step step margin margin
  for {set distance 0} {$distance <= $radius} {incr distance $step} {
    foreach {dx dy} [list 0 $distance 0 -$distance $distance 0 -$distance 0 $distance $distance \
        -$distance -$distance $distance -$distance -$distance $distance] {
      if {[uplevel [list in_rows [expr {$x + $dx}] [expr {$y + $dy}] $margin]] && \
          ![uplevel [list near_kept [expr {$x + $dx}] [expr {$y + $dy}]]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return ""
}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set found [free_place $x $y [expr {$pitch / 2}]]
    if {$found ne "" && ![near_point $points {*}$found [expr {$pitch / 2}]]} {
      lappend points [list {*}$found grid]
    }
  }
}
set grid_count [llength $points]

# Dense clusters: a unit's registers, sorted along the longer side of their
# spread, are cut into equal groups, and each group's median register gives
# a cluster.
foreach entry $::env(SPARE_DENSE) {
  lassign [split $entry :] unit count
  set members {}
  foreach register $registers {
    if {[string match "${unit}.*" [lindex $register 0]]} {
      lappend members $register
    }
  }
  if {[llength $members] < $count} {
    utl::error FLW 961 "unit $unit has [llength $members] registers for $count spare clusters"
  }
  set xs [lsort -integer [lmap member $members {lindex $member 1}]]
  set ys [lsort -integer [lmap member $members {lindex $member 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set members [lsort -integer -index $index $members]
  set size [expr {[llength $members] / $count}]
  for {set group 0} {$group < $count} {incr group} {
    set part [lrange $members [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set part_x [lsort -integer [lmap member $part {lindex $member 1}]]
    set part_y [lsort -integer [lmap member $part {lindex $member 2}]]
    set middle [expr {[llength $part] / 2}]
    set found [free_place [lindex $part_x $middle] [lindex $part_y $middle] [expr {$pitch / 2}]]
    if {$found eq ""} {
      utl::error FLW 964 "no free place for a spare cluster of $unit"
    }
    lappend points [list {*}$found $unit]
  }
}

# Build each cluster
set kit {}
foreach entry $::env(SPARE_KIT) {
  lassign [split $entry :] name count
  lappend kit [spare_master $db $name $vt] $count
}
set tie_master [spare_master $db TIELOx1 $vt]
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  utl::error FLW 962 "clock or scan enable net for the spare flops not found"
}
set counts [dict create]
set cluster 0
set report [open [file join $::env(REPORTS_DIR) spare_cells.rpt] w]
puts $report "Spare clusters (x y in um, kind)"
foreach point $points {
  lassign $point x y kind
  set prefix [format "spare_c%02d" $cluster]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block ${prefix}_lo]
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  dict incr counts [$tie_master getName]
  foreach {master count} $kit {
    set function [string tolower [regsub {x[0-9p]+$} [regsub {_ASAP7.*$} [$master getName] {}] {}]]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_${function}_$copy]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict incr counts [$master getName]
      set flop [string match SDF* [$master getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$flop && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$flop && $pin eq "SE"} {
          $iterm connect $enable_net
        } elseif {$flop && $pin eq "SI"} {
          # stitched by the caller
        } else {
          $iterm connect $tie_net
        }
      }
      # Give a spare TIEHI's output a net of its own
      # A cell without a connected signal pin is left out of the netlist,
      # so a later change that used it would count as an added cell.
      if {[string match TIEHI* [$master getName]]} {
        set high_net [odb::dbNet_create $block ${prefix}_hi]
        [$inst findITerm H] connect $high_net
        $high_net setDoNotTouch 1
      }
      if {!$flop} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
  puts $report [format "%s %8.2f %8.2f %s" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind]
  incr cluster
}

# Count by master, and the largest distance from a register to a cluster
set total 0
puts $report "\nSpare cells by master"
foreach master [lsort [dict keys $counts]] {
  puts $report [format "%-24s %5d" $master [dict get $counts $master]]
  incr total [dict get $counts $master]
}
set worst 0
set worst_name ""
foreach register $registers {
  lassign $register name rx ry
  set nearest -1
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $rx) + abs([lindex $point 1] - $ry)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}
set summary [format "Spare cells: %d in %d clusters (%d on the grid, %d over units); farthest register %.1f um from a cluster (%s)" \
  $total $cluster $grid_count [expr {$cluster - $grid_count}] [expr {double($worst) / $dbu}] $worst_name]
puts $report "\n$summary"
close $report
puts $summary
