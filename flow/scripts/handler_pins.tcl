# Handler pin placement

# Payload, fill and configuration pins are on the south edge and request
# pins on the north edge, nowhere over a macro that lies on that edge. Clock, reset and scan pins take the middle of the south edge: the
# top brings them up from its south strip, and the clock enters closest to
# the payload and rotator registers, which are most of the block's flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]

# Keep pins off the stretches of edge that macros cover
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set excludes {}
set payload_x {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  if {double([$box yMin]) / $dbu - $die_y0 < 3.0} {
    lappend excludes -exclude [format "bottom:%.3f-%.3f" $x0 $x1]
  }
  if {$die_y1 - double([$box yMax]) / $dbu < 3.0} {
    lappend excludes -exclude [format "top:%.3f-%.3f" $x0 $x1]
  }
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend payload_x $x0 $x1
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excludes]

# Sort ports into groups
set control_names {clk rst_n scan_en test_mode}
set control {}
set request {}
set south {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $control_names $name] >= 0 || [string match scan_* $name]} {
    lappend control $name
  } elseif {[string match req_* $name]} {
    lappend request $name
  } else {
    lappend south $name
  }
}

# Constrain each group to its edge
set payload_x [lsort -real $payload_x]
set middle [expr {([lindex $payload_x 1] + [lindex $payload_x 2]) / 2}]
set_io_pin_constraint -pin_names $control -region [format "bottom:%.3f-%.3f" [expr {$middle - 5}] [expr {$middle + 5}]]
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $request -region top:*
puts "Pins: [llength $south] south, [llength $control] control at x = [format %.1f $middle], [llength $request] north"
puts "Pins: $::env(PLACE_PINS_ARGS)"

# Fix the pins in given shapes
# A comparison in the base's floorplan gives the base's pin shapes as lines
# "pin NAME LAYER X0 Y0 X1 Y1" in microns, and the pin placer that follows
# moves no fixed pin. The shapes are made directly, because place_pin draws
# M3 pins 1 nm longer than the pin placer does.
if {[env_var_exists_and_non_empty FIXED_PINS]} {
  set tech [[ord::get_db] getTech]
  set stream [open $::env(FIXED_PINS)]
  set fixed 0
  foreach line [split [read $stream] "\n"] {
    lassign [regexp -all -inline {\S+} $line] kind name layer x0 y0 x1 y1
    if {$kind ne "pin"} {
      continue
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      utl::error FLW 912 "no port $name for its fixed pin"
    }
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $pin setPlacementStatus FIRM
    incr fixed
  }
  close $stream
  puts "Pins: $fixed fixed as $::env(FIXED_PINS) gives them"
}
