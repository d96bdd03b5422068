# Top pin placement

source [file join [file dirname [info script]] top_layout.tcl]
set block [ord::get_db_block]

# Sort ports into edge groups
set payload {}
set host_west {}
set host_south {}
set south {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([a-z_]+?)(?:\[(\d+)\])?$} $name -> base bit
  if {$bit eq ""} {
    set bit 0
  }
  set entry [list $name $base $bit]
  switch -glob $name {
    pl_* { lappend payload $entry }
    hw_data* - hw_be* { lappend host_south $entry }
    hw_* { lappend host_west $entry }
    default { lappend south $entry }
  }
}

# Keep each bus together and in bit order
proc top_pin_order {entries} {
  set entries [lsort -integer -index 2 $entries]
  set entries [lsort -index 1 $entries]
  set names {}
  foreach entry $entries {
    lappend names [lindex $entry 0]
  }
  return $names
}

# Spread pins along a stretch of edge, every other pin on each layer
# Each layer's pins are spread evenly over its own tracks. A pin is 0.4 um
# long and lies inside the edge, so the fixed coordinate is its centre.
proc top_place_edge {names layers along fixed from to} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set dbu [$tech getDbUnitsPerMicron]
  set length 0.4
  foreach layer_name $layers offset {0 1} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$along eq "y"} {
      lassign [$grid getGridPatternY 0] origin lines step
    } else {
      lassign [$grid getGridPatternX 0] origin lines step
    }
    set pitch [expr {double($step) / $dbu}]
    set origin [expr {double($origin) / $dbu}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set members [lmap {name other} [lrange $names $offset end] {set name}]
    set spacing [expr {int(floor(($to - $from) / [llength $members] / $pitch))}]
    if {$spacing < 2} {
      utl::error FLW 931 "[llength $members] pins do not fit on $layer_name between $from and $to um"
    }
    set first [expr {$origin + ceil(($from - $origin) / $pitch) * $pitch + $offset * ($spacing / 2) * $pitch}]
    set index 0
    foreach name $members {
      set position [expr {$first + $index * $spacing * $pitch}]
      if {$along eq "y"} {
        place_pin -pin_name $name -layer $layer_name -location [list $fixed $position] -pin_size [list $length $width]
      } else {
        place_pin -pin_name $name -layer $layer_name -location [list $position $fixed] -pin_size [list $width $length]
      }
      incr index
    }
  }
}

# Payload on the long arm's west edge beside the hub
lassign $::top_hub hub_x0 hub_y0 hub_x1 hub_y1
top_place_edge [top_pin_order $payload] {M4 M6} y 0.2 [expr {$hub_y0 + 1.0}] [expr {$hub_y1 - 1.0}]

# Host writes on the notch's west and south edges, near the inside corner
# The pins keep clear of the corner itself, whose gcells lose tracks to the
# notch's obstruction on both sides. The data and byte enable pins stand
# every third M5 track and every other M7 track over 50 um, right above the
# host port's strip, so that their wires climb straight from the port.
set corner_x $::top_notch_x
set corner_y $::top_notch_y
set host_west_from [expr {$corner_y + $::top_host_pin_gap}]
set host_south_from [expr {$corner_x + $::top_host_pin_gap}]
top_place_edge [top_pin_order $host_west] {M4 M6} y [expr {$corner_x - 0.2}] $host_west_from \
  [expr {$host_west_from + $::top_host_west_length}]
top_place_edge [top_pin_order $host_south] {M5 M7} x [expr {$corner_y - 0.2}] $host_south_from \
  [expr {$host_south_from + $::top_host_south_length}]

# Fill link, completions, AHB-Lite, clocks, resets and scan below H0
top_place_edge [top_pin_order $south] {M5 M7} x 0.2 1.0 [expr {$::top_handler_width - 1.0}]

puts "Top pins: [llength $payload] payload west, [llength $host_west] host on the notch's west edge,\
  [llength $host_south] on its south edge, [llength $south] south"
