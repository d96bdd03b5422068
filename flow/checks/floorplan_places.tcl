# Floorplan places of a level

read_db $::env(PLACES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PLACES_OUT) w]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_microns {box} {
  return [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]]
}

# Write the die and the core
puts $out "die [box_microns [$block getDieArea]]"
puts $out "core [box_microns [$block getCoreArea]]"

# Write the rows as they stand after macros and taps
set rows 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  puts $out "row [$row getName] [[$row getSite] getName] [microns $x] [microns $y] [$row getOrient] [$row getSiteCount]"
  incr rows
}

# Write the macros
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  puts $out "macro [$inst getName] [[$inst getMaster] getName] [box_microns [$inst getBBox]] [$inst getOrient] [$inst getPlacementStatus]"
  incr macros
}

# Write every pin shape of the signal ports
set pins 0
set shapes 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$port getName] [[$box getTechLayer] getName] [box_microns $box]"
      incr shapes
    }
  }
}
close $out
puts "Floorplan places: $rows rows, $macros macros, $pins signal pins with $shapes shapes, written to $::env(PLACES_OUT)"
