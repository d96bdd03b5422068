# Trim the grid to the die

# pdngen lets the M9 straps reach 9 nm past the die's south edge, like the
# rails there, and the M3 and M5 straps of the top strip past its north
# edge. Straps and rails are cut back to the die, and a shape left with no
# area goes. Vias are left as they are.
set block [ord::get_db_block]
set die [$block getDieArea]
set trimmed 0
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set direction [$box getDir]
      odb::dbSBox_destroy $box
      if {$x1 > $x0 && $y1 > $y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
        incr trimmed
      } else {
        incr removed
      }
    }
  }
}
puts "Grid trim: $trimmed shapes cut back to the die, $removed removed"
