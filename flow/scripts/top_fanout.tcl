# Repeaters that lay out the long buses

source [file join [file dirname [info script]] top_layout.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster "BUFx4f_ASAP7_75t_$::env(PRIMARY_VT_TAG)"]
set south_buffer_y [expr {round(($::top_row1_y - 2.0) * $dbu)}]

proc top_place_kept {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

# Find the nets that reach handlers of more than one column
# Each distribution register in the south strip drives one pin on each of
# H1 to H6, and the core reset reaches them all too. Nets from ports, such
# as scan_en and test_mode, get their own trees.
# Left to itself, repair chains the second row's three pins along the
# channel between the rows, and 800 such chains fill that channel. The
# registers drive the pins through their output inverters, so a net is
# found by its loads. Clock nets are left to the clock tree.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set columns [dict create]
  set clock 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "clk"} {
      set clock 1
    }
    if {[regexp {^u_handler([1-6])$} [$inst getName] -> index]} {
      dict lappend columns [expr {$index > 3 ? $index - 3 : $index}] $iterm
    }
  }
  if {!$clock && [dict size $columns] >= 2} {
    lappend nets [list $net $columns]
  }
}

# Give each column its own branch
# A buffer in the south strip below each column drives the column's two
# pins, which then climb straight over the first row on M7. The buffer is
# kept from repair, which would merge the branches again, and so is the
# branch itself. Repair split the long branch with slew buffers, which can
# only stand in the channel between the rows, and their jogs along it filled
# the channel. A buffer of the branch's own in that channel did the same.
# A column's branch climbs over the first row to the second, and with a
# BUFx6f the second row's pins came out at up to 0.35 ns of slew at
# sign-off, over the 0.32 ns limit, and with a BUFx10 two of H5's pins still
# did at up to 0.35 ns in run 47, against their limits of 0.31 and 0.32 ns,
# so the branches are driven by a BUFx16f.
set column_master [$db findMaster "BUFx16f_ASAP7_75t_$::env(PRIMARY_VT_TAG)"]
set count 0
foreach entry $nets {
  lassign $entry net columns
  dict for {column iterms} $columns {
    set name "dist_column${column}_$count"
    set buffer [odb::dbInst_create $block $column_master $name]
    set branch [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set pin_x {}
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
      lassign [$iterm getAvgXY] found x y
      lappend pin_x $x
    }
    top_place_kept $buffer [tcl::mathfunc::min {*}$pin_x] $south_buffer_y
    $branch setDoNotTouch 1
    incr count
  }
}
puts "Column buffers: $count buffers on [llength $nets] broadcast nets"

# Find the nets that cross H0 between the hub and the south strip
# The dispatch bus runs from the hub down to the distribution registers east
# of H0, and the fill runs from the fill link below H0 up to the hub's copy.
# Left free, both took the channel beside H0 and filled it. A pair of
# repeaters on each such net, one at the hub's south edge and one in the
# south strip straight below, makes it cross H0 on M7.
lassign $::top_hub hub_x0 hub_y0 hub_x1 hub_y1
set hub_x1_dbu [expr {round($hub_x1 * $dbu)}]
set hub_y0_dbu [expr {round($hub_y0 * $dbu)}]
set hub_y1_dbu [expr {round($hub_y1 * $dbu)}]
set south_y1_dbu [expr {round($::top_row1_y * $dbu)}]
set hub_box [list $hub_x1_dbu $hub_y0_dbu $hub_y1_dbu]
proc top_in_hub {x y box} {
  lassign $box x1 y0 y1
  return [expr {$x < $x1 && $y >= $y0 && $y < $y1}]
}
# Find where a crossing would climb straight, midway between its driver
# and the mean of its loads, in um
proc top_crossing_x {driver loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum 0.0
  foreach iterm $loads {
    set sum [expr {$sum + [lindex [[$iterm getInst] getLocation] 0]}]
  }
  set loads_x [expr {$sum / [llength $loads]}]
  set driver_x [lindex [[$driver getInst] getLocation] 0]
  return [expr {0.5 * ($driver_x + $loads_x) / $dbu}]
}
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set driver_place ""
  set south_loads {}
  set hub_loads {}
  set kept 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      set kept 1
    }
    lassign [$inst getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      if {[top_in_hub $x $y $hub_box]} {
        set driver_place hub
      } elseif {$y < $south_y1_dbu && $x < $hub_x1_dbu} {
        set driver_place south
      }
    } elseif {$y < $south_y1_dbu && $x >= $hub_x1_dbu} {
      lappend south_loads $iterm
    } elseif {[top_in_hub $x $y $hub_box]} {
      lappend hub_loads $iterm
    }
  }
  if {$driver eq "NULL" || $kept} {
    continue
  }
  if {$driver_place eq "hub" && [llength $south_loads] > 0} {
    lappend crossing [list $net down $south_loads [top_crossing_x $driver $south_loads]]
  } elseif {$driver_place eq "south" && [llength $hub_loads] > 0} {
    lappend crossing [list $net up $hub_loads [top_crossing_x $driver $hub_loads]]
  }
}

# Lead H0's requests up over it from spread tracks
# H0 is mirrored, so its request pins face the south strip and each request
# climbs over H0 to a buffer at the hub's south edge. The pins crowd up to
# 15 to the micron over 50 um, more than M7's 13 usable tracks, so the
# requests fan out in the south strip first: their buffers stand evenly
# over a stretch 25 um wider than the pins on each side, in pin order. A
# second buffer right below each pin drives that way, because the
# handler's own output reached 690 ps of slew on it.
set handler0 [$block findInst u_handler0]
set requests {}
foreach iterm [$handler0 getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || ![$iterm isOutputSignal]} {
    continue
  }
  if {[string match scan_* [[$iterm getMTerm] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$y < $south_y1_dbu + round(0.5 * $dbu)} {
    lappend requests [list $iterm [expr {double($x) / $dbu}]]
  }
}
set requests [lsort -real -index 1 $requests]
set first_um 2.0
set last_um [expr {$hub_x1 - 2.0}]
set request_lanes {}
if {[llength $requests] > 0} {
  set from [expr {max($first_um, [lindex $requests 0 1] - 25.0)}]
  set to [expr {min($last_um, [lindex $requests end 1] + 25.0)}]
  set count [llength $requests]
  for {set index 0} {$index < $count} {incr index} {
    lappend request_lanes [expr {$from + ($to - $from) * ($index + 0.5) / $count}]
  }
}

# Spread the crossings over the M7 tracks that the requests leave free
# The crossings fill the rest of H0's width evenly, so that no stretch of
# M7 gets more wires than another.
set bin_um 1.0
set bin_count [expr {int(($last_um - $first_um) / $bin_um)}]
set used [lrepeat $bin_count 0]
foreach x_um $request_lanes {
  set bin [expr {int(($x_um - $first_um) / $bin_um)}]
  if {$bin >= 0 && $bin < $bin_count} {
    lset used $bin [expr {[lindex $used $bin] + 1}]
  }
}
set lane_count [llength $crossing]
set level 0
set free 0
while {$free < $lane_count} {
  incr level
  set free 0
  foreach taken $used {
    incr free [expr {max(0, $level - $taken)}]
  }
}
set lanes {}
for {set bin 0} {$bin < $bin_count} {incr bin} {
  set share [expr {max(0, $level - [lindex $used $bin])}]
  for {set slot 0} {$slot < $share} {incr slot} {
    lappend lanes [expr {$first_um + $bin_um * ($bin + ($slot + 0.5) / $share)}]
  }
}

# Give every lane over H0 an M7 track of its own
# Over H0 a climb on M7 cannot jog, since M6 is the handler's and M8 lies
# above the top's layers, so it keeps the track that it is first given
# over H0's whole height. Buffers that stood at the same x after
# legalization gave two climbs one track, and they shorted along it. Every
# lane now takes a free track, clear of the straps, in the lanes' order,
# and both of its buffers stand fixed with the climb's pin on that track.
# Lane after lane they take ten rows in turn on each side of H0, so that
# no two overlap.
set m7 [[$db getTech] findLayer M7]
set strap_zones {}
foreach supply [$block getNets] {
  if {[$supply getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box yMin] < $hub_y0_dbu && [$box yMax] > $south_y1_dbu} {
        lappend strap_zones [list [expr {[$box xMin] - round(0.08 * $dbu)}] [expr {[$box xMax] + round(0.08 * $dbu)}]]
      }
    }
  }
}
set free_tracks {}
foreach track [[$block findTrackGrid $m7] getGridX] {
  if {$track < round($first_um * $dbu) || $track > round($last_um * $dbu)} {
    continue
  }
  set clear 1
  foreach zone $strap_zones {
    if {$track >= [lindex $zone 0] && $track <= [lindex $zone 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend free_tracks $track
  }
}
set all_lanes {}
foreach request $requests x_um $request_lanes {
  lappend all_lanes [list request $request $x_um]
}
# Give each direction's crossings its lanes in the order of where they
# would climb
# In the nets' own order a crossing could climb at the far end of H0: the
# core reset left its synchronizer at x = 104 um, climbed at x = 8 um and
# came back 150 um through the hub to the host port's valid gate, 131 ps
# short of setup at hw_valid after the repair (top run 74). Sorting all
# crossings over all lanes (run 75) put down crossings beside leads whose
# climbs then crossed over H0, where M7 cannot jog, and shorted along its
# whole height. Each direction therefore keeps the lanes that the nets'
# order gives it, and only its nets are sorted over them.
set lanes_by_direction [dict create up {} down {}]
set crossings_by_direction [dict create up {} down {}]
foreach entry $crossing x_um [lrange $lanes 0 [expr {$lane_count - 1}]] {
  dict lappend lanes_by_direction [lindex $entry 1] $x_um
  dict lappend crossings_by_direction [lindex $entry 1] $entry
}
foreach direction {up down} {
  foreach entry [lsort -real -index 3 [dict get $crossings_by_direction $direction]] \
    x_um [lsort -real [dict get $lanes_by_direction $direction]] {
    lappend all_lanes [list crossing [lrange $entry 0 2] $x_um]
  }
}
set track_count [llength $free_tracks]
set lane_total [llength $all_lanes]
if {$lane_total > $track_count} {
  utl::error FLW 935 "$lane_total lanes over H0 but only $track_count free M7 tracks"
}

# Rows of the two bands, the nearest rows south of H0 and in the hub above
# it that span H0's width
set band_rows 10
set row_orient [dict create]
set south_candidates {}
set hub_candidates {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > round($first_um * $dbu) || [$box xMax] < round($last_um * $dbu)} {
    continue
  }
  dict set row_orient [$box yMin] [$row getOrient]
  if {[$box yMax] <= $south_y1_dbu} {
    lappend south_candidates [$box yMin]
  } elseif {[$box yMin] >= $hub_y0_dbu && [$box yMax] <= $hub_y1_dbu} {
    lappend hub_candidates [$box yMin]
  }
}
set south_rows [lrange [lsort -integer -decreasing -unique $south_candidates] 0 [expr {$band_rows - 1}]]
set hub_rows [lrange [lsort -integer -increasing -unique $hub_candidates] 0 [expr {$band_rows - 1}]]
if {[llength $south_rows] < $band_rows || [llength $hub_rows] < $band_rows} {
  utl::error FLW 937 "fewer than $band_rows rows span H0 on one of its sides"
}
set site [expr {round($::top_site_width * $dbu)}]
proc top_pin_offset {master pin} {
  set box [[$master findMTerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set offset_a [top_pin_offset $buffer_master A]
set offset_y [top_pin_offset $buffer_master Y]
set band_last [dict create]
set band_taps [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend band_taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Find the first of the rows given with room for a buffer whose pin is on a
# track, next to the taps and the buffers placed before, or none
proc top_track_row {width offset track rows} {
  upvar site site band_last band_last band_taps band_taps
  set x [expr {int(round(double($track - $offset) / $site)) * $site}]
  foreach y $rows {
    if {[dict exists $band_last $y] && $x < [dict get $band_last $y]} {
      continue
    }
    set clear 1
    if {[dict exists $band_taps $y]} {
      foreach tap [dict get $band_taps $y] {
        if {$x < [lindex $tap 1] && $x + $width > [lindex $tap 0]} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      return [list $x $y]
    }
  }
  return {}
}

# Place a buffer there and keep it
proc top_place_at {inst spot} {
  upvar row_orient row_orient band_last band_last
  lassign $spot x y
  dict set band_last $y [expr {$x + [[$inst getMaster] getWidth]}]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}

# The buffer that drives a climb over H0 is a BUFx8: with a BUFx4f the
# far end of the 115 um climb came out at up to 0.41 ns of slew at
# sign-off, over the 0.32 ns limit.
set climb_master [$db findMaster "BUFx8_ASAP7_75t_$::env(PRIMARY_VT_TAG)"]
set climb_offset_y [top_pin_offset $climb_master Y]
set buffer_width [$climb_master getWidth]
set used_tracks [dict create]
set lane 0
set led 0
set rank 0
foreach entry [lsort -real -index 2 $all_lanes] {
  lassign $entry kind item x_um
  set turn [expr {$rank % $band_rows}]
  set south_y [concat [lrange $south_rows $turn end] [lrange $south_rows 0 [expr {$turn - 1}]]]
  set hub_y [concat [lrange $hub_rows $turn end] [lrange $hub_rows 0 [expr {$turn - 1}]]]

  # Take the lane's track, or the nearest free one where taps leave room
  # for the buffers on both sides
  set home [expr {int(($rank + 0.5) * $track_count / $lane_total)}]
  incr rank
  if {$kind eq "crossing" && [lindex $item 1] eq "down"} {
    set south_offset $offset_a
    set hub_offset $climb_offset_y
  } else {
    set south_offset $climb_offset_y
    set hub_offset $offset_a
  }
  set south_spot {}
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
    set index [expr {$home + $step}]
    if {$index < 0 || $index >= $track_count || [dict exists $used_tracks $index]} {
      continue
    }
    set track [lindex $free_tracks $index]
    set south_spot [top_track_row $buffer_width $south_offset $track $south_y]
    set hub_spot [top_track_row $buffer_width $hub_offset $track $hub_y]
    if {$south_spot ne {} && $hub_spot ne {}} {
      dict set used_tracks $index 1
      break
    }
    set south_spot {}
  }
  if {$south_spot eq {}} {
    utl::error FLW 936 "no free M7 track near [format %.3f [expr {[lindex $free_tracks $home] / 1000.0}]] um\
      with room for a lane's buffers"
  }
  if {$kind eq "crossing"} {
    lassign $item net direction loads
    set first [odb::dbInst_create $block $climb_master "hub_crossing_${direction}_first_$lane"]
    set second [odb::dbInst_create $block $buffer_master "hub_crossing_${direction}_second_$lane"]
    set middle [odb::dbNet_create $block "hub_crossing_${direction}_${lane}_mid"]
    set far [odb::dbNet_create $block "hub_crossing_${direction}_${lane}_out"]
    [$first findITerm A] connect $net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $far
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $far
    }
    $middle setDoNotTouch 1
    if {$direction eq "down"} {
      top_place_at $first $hub_spot
      top_place_at $second $south_spot
    } else {
      top_place_at $first $south_spot
      top_place_at $second $hub_spot
    }
    incr lane
  } else {
    lassign $item iterm pin_x
    set net [$iterm getNet]
    set name "u_handler0_lead_$led"
    set foot [odb::dbInst_create $block $climb_master "${name}_foot"]
    set lead [odb::dbInst_create $block $climb_master $name]
    set pin_net [odb::dbNet_create $block "${name}_pin"]
    set climb [odb::dbNet_create $block "${name}_climb"]
    $iterm disconnect
    $iterm connect $pin_net
    [$foot findITerm A] connect $pin_net
    [$foot findITerm Y] connect $climb
    [$lead findITerm A] connect $climb
    [$lead findITerm Y] connect $net
    top_place_at $foot $south_spot
    top_place_at $lead $hub_spot
    $climb setDoNotTouch 1
    incr led
  }
}
set down [llength [lsearch -all -index 1 $crossing down]]
puts "Hub crossings: $lane nets get a pair of repeaters across H0, $down down and [expr {$lane - $down}] up"
puts "Handler leads: $led buffer pairs for H0's requests"
puts "Hub lanes: $lane_total lanes on $track_count free M7 tracks over H0, in $band_rows rows on each side"

# Lead H7's payload pins straight over it
# H7's payload pins face the top strip, on the side away from the hub. Left
# free, their wires took the strip beside H7. A buffer at the hub's edge,
# right in line with each pin, keeps every such wire on its own M7 track
# over H7, and the wire to the pin is kept from repair. The buffer is a
# BUFx8, as on the climbs over H0: with a BUFx4f, two of these wires reached
# 0.28 and 0.37 ns of slew at H7's pins at sign-off of run 42, over the
# handler's 0.26 to 0.30 ns, where the pins crowd and a wire takes the next
# free track.
set hub_top_y [expr {$hub_y1_dbu - round(2.0 * $dbu)}]
set led 0
foreach entry [list [list u_handler7 input [expr {$hub_y1_dbu + round($::top_handler_height * $dbu)}] $hub_top_y]] {
  lassign $entry handler_name direction edge_y buffer_y
  foreach iterm [[$block findInst $handler_name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {clk rst_n scan_en test_mode} || [string match scan_* [[$iterm getMTerm] getName]]} {
      continue
    }
    if {($direction eq "output") != [$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($y - $edge_y) > round(0.5 * $dbu)} {
      continue
    }
    set name "${handler_name}_lead_$led"
    set lead [odb::dbInst_create $block $climb_master $name]
    set pin_net [odb::dbNet_create $block "${name}_pin"]
    $iterm disconnect
    $iterm connect $pin_net
    if {$direction eq "output"} {
      [$lead findITerm A] connect $pin_net
      [$lead findITerm Y] connect $net
    } else {
      [$lead findITerm A] connect $net
      [$lead findITerm Y] connect $pin_net
    }
    top_place_kept $lead $x $buffer_y
    $pin_net setDoNotTouch 1
    incr led
  }
}
puts "Handler leads: $led buffers in line with H7's payload pins"
