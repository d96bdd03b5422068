# Top rows and notch

source [file join [file dirname [info script]] top_layout.tcl]
set block [ord::get_db_block]
proc top_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set notch_x [top_dbu $::top_notch_x]
set notch_y [top_dbu $::top_notch_y]
set die [$block getDieArea]

# Keep rows only in the strips, the hub and the channel between the rows
# The north strip stops two rows short of the notch. The strips' M5 straps
# end at the last rail of their own net below the notch's obstruction, so a
# rail above that had no strap over it, and the cells of the strip's top row
# read 134 mV of drop at sign-off of run 34 (VSS) and 34 mV of run 38 (VDD).
# The channels between columns get no rows and stay free for wires. The
# second row's south pins face the channel between the rows, and its rows
# take the buffers at those pins, since nothing can stand over a handler.
lassign $::top_hub hub_x0 hub_y0 hub_x1 hub_y1
set row_areas [list \
  [list 0 0 $::top_die_width $::top_row1_y] \
  [list $hub_x0 $hub_y0 $hub_x1 $hub_y1] \
  [list $hub_x1 $hub_y0 $::top_die_width $::top_row2_y] \
  [list $hub_x1 $::top_north_y $::top_die_width [expr {$::top_notch_y - 2 * $::top_row_height}]] \
  [list 0 $::top_notch_y $::top_notch_x $::top_die_height]]
set kept 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] x y
  set row_x1 [$box xMax]
  set row_y1 [$box yMax]
  odb::dbRow_destroy $row
  incr removed
  set piece 0
  foreach area $row_areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$y < [top_dbu $ay0] || $row_y1 > [top_dbu $ay1]} {
      continue
    }
    set x0 [expr {max($x, [top_dbu $ax0])}]
    set x1 [expr {min($row_x1, [top_dbu $ax1])}]
    set x0 [expr {$x + (($x0 - $x + $spacing - 1) / $spacing) * $spacing}]
    set sites [expr {($x1 - $x0) / $spacing}]
    if {$sites > 0} {
      odb::dbRow_create $block "${name}_$piece" $site $x0 $y $orient HORIZONTAL $sites $spacing
      incr piece
      incr kept
    }
  }
}
puts "Top rows: $removed rows cut to $kept pieces in the strips and the hub"

# Keep cells and wires out of the notch
set notch_box [list $notch_x $notch_y [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$notch_box
# The rails of the row below the notch lie across its edge, so on M1 and
# M2 the obstruction starts 0.036 um higher to keep them whole.
# The host pins end on the notch's edges, and the router holds a pin's wire
# end to the end-of-line spacing from the obstruction. On each pin layer the
# obstruction therefore starts 0.1 um past the edge that the layer's pins
# meet. The gap runs across the layer's direction, so no wire fits along it.
set layers 0
set rail_clearance [top_dbu 0.036]
set pin_clearance [top_dbu 0.1]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lassign $notch_box x0 y0 x1 y1
  switch [$layer getName] {
    M1 - M2 { incr y0 $rail_clearance }
    M4 - M6 { incr x0 $pin_clearance }
    M5 - M7 { incr y0 $pin_clearance }
  }
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  incr layers
}
puts "Top notch: placement blockage, and obstructions on $layers layers"

# Read the layout's own constraints, which leave the test ports free
source $::env(DTU_SDC_FILE)

# Swap the top's flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
