# Floorplan check

# Reads a placed level as DEF with its flow settings and fails on the first
# report of any rule that does not hold.
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set failures 0
set checked 0

source [file join [file dirname [info script]] check_report.tcl]

# Read the settings of the level
set settings [dict create]
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
proc setting {name default} {
  global settings
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return $default
}

# Read the layout
puts "Floorplan check: $level from $def_file"
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Find the core from the rows
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail rows "the layout has no rows"
  set core [list 0 0 0 0]
} else {
  set core_x0 1e18
  set core_y0 1e18
  set core_x1 -1e18
  set core_y1 -1e18
  foreach row $rows {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
  }
}
set die [$block getDieArea]

# Utilization
# Cells, taps and macros over the core. Scan, the clock tree and repair add
# to what the floorplan started with, which the upper bound allows for.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set target [setting CORE_UTILIZATION 52]
set low [expr {$target - 2.0}]
set high [expr {$target + 12.0}]
if {$level eq "dtu_handler"} {
  if {$utilization >= $low && $utilization <= $high} {
    pass utilization [format "%.1f%% of the core (target %s%%, allowed %.0f to %.0f)" $utilization $target $low $high]
  } else {
    fail utilization [format "%.1f%% of the core, allowed %.0f to %.0f" $utilization $low $high]
  }
}

# Routing layers
set routing_top [expr {$level eq "dtu_handler" ? "M6" : "M7"}]
if {[setting MAX_ROUTING_LAYER ""] eq $routing_top} {
  pass layers "the flow routes up to $routing_top"
} else {
  fail layers "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER unset], it must be $routing_top"
}
set top_level [[[ord::get_db] getTech] findLayer $routing_top]
set too_high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
        incr too_high
        break
      }
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        incr too_high
      }
    }
  }
}
if {$too_high == 0} {
  pass layers "no signal wire or pin above $routing_top"
} else {
  fail layers "$too_high signal nets or pins above $routing_top"
}

# Pin sides
proc pin_side {port} {
  global die
  set sides {}
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
  }
  if {[llength $sides] == 0} {
    return unplaced
  }
  return [lindex $sides 0]
}
if {$level eq "dtu_handler"} {
  set wrong {}
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    set side [pin_side $port]
    set expected [expr {[string match req_* $name] ? "north" : "south"}]
    incr count
    if {$side ne $expected} {
      lappend wrong "$name ($side, not $expected)"
    }
  }
  if {[llength $wrong] == 0} {
    pass pins "$count pins, requests on the north edge and all others on the south edge"
  } else {
    fail pins "[llength $wrong] pins on the wrong side, such as [lrange $wrong 0 4]"
  }

  # Clock, reset and scan pins in the middle of the south edge
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set far {}
  foreach name {clk rst_n scan_en test_mode} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      lappend far "$name (missing)"
      continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) > 0.25 * ([$die xMax] - [$die xMin])} {
      lappend far $name
    }
  }
  if {[llength $far] == 0} {
    pass pins "clock, reset and scan controls within the middle half of the south edge"
  } else {
    fail pins "controls away from the middle of the south edge: $far"
  }
}

# Macros
# fakeram pins lie on the master's west edge on M4. R0 and MX keep them
# west, MY and R180 turn them east, and rotated orientations would put them
# across the M4 direction.
proc pin_edge {orient} {
  switch $orient {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return rotated }
  }
}
if {$level eq "dtu_handler"} {
  set gap [setting MACRO_EDGE_GAP 14]
  set payload {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set edge [pin_edge $orient]

    # Flush with the core edge or clear of it by the gap
    set distances [list [expr {[$box xMin] - $core_x0}] [expr {$core_x1 - [$box xMax]}] \
      [expr {[$box yMin] - $core_y0}] [expr {$core_y1 - [$box yMax]}]]
    set short {}
    foreach distance $distances side {west east south north} {
      set distance [um $distance]
      if {$distance > 0.01 && $distance < $gap} {
        lappend short [format "%s %.2f um" $side $distance]
      }
    }
    if {[llength $short] == 0} {
      pass macros "$name lies flush with the core edge or $gap um clear of it"
    } else {
      fail macros "$name leaves a strip narrower than $gap um to the core edge: $short"
    }

    # Pins facing into the core
    set pin_x [expr {$edge eq "west" ? [$box xMin] : [$box xMax]}]
    if {$edge eq "rotated"} {
      fail macros "$name is placed $orient, which turns its M4 pins across the M4 direction"
    } elseif {($edge eq "west" && $pin_x - $core_x0 < 1) || ($edge eq "east" && $core_x1 - $pin_x < 1)} {
      fail macros "$name ($orient) has its pins against the core edge"
    } else {
      pass macros "$name ($orient) has its pins facing $edge into the core"
    }
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
      lappend payload [list $inst [$box xMin] $edge]
    }
  }

  # The payload halves face each other
  set payload [lsort -integer -index 1 $payload]
  if {[llength $payload] != 2} {
    fail macros "[llength $payload] payload SRAMs, expected 2"
  } elseif {[lindex $payload 0 2] eq "east" && [lindex $payload 1 2] eq "west"} {
    pass macros "the payload SRAMs face each other"
  } else {
    fail macros "the payload SRAMs do not face each other"
  }
}

# Scan chains
# Each chain is traced from scan_in through the SI pins, buffers and
# inverters to scan_out. Every scan flop must be on exactly one chain, and
# no chain may end on a synchronizer's first stage.
# Find the scan inputs and ports that a net reaches through buffers and
# inverters
proc chain_fanout {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      lappend ports [$port getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV)x} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $ports]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$level eq "dtu_handler" && $scan_flops > 0} {
  set on_chain [dict create]
  set stitched 0
  set started 0
  set lengths {}
  for {set chain 0} {$chain < [setting SCAN_CHAINS 2]} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      fail scan "chain $chain has no scan ports"
      continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    set ended 0
    for {set step 0} {$step <= $scan_flops} {incr step} {
      lassign [chain_fanout $net] flops ports
      if {[lsearch -exact $ports [$out_port getName]] >= 0} {
        set ended 1
        break
      }
      if {[llength $flops] != 1} {
        break
      }
      set inst [lindex $flops 0]
      if {[dict exists $on_chain [$inst getName]]} {
        fail scan "chain $chain meets [$inst getName] a second time"
        break
      }
      dict set on_chain [$inst getName] $chain
      set last [$inst getName]
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$length > 0} {
      incr started
    }
    if {!$ended} {
      if {$length > 0} {
        fail scan "chain $chain breaks after $length flops ([llength $flops] scan inputs follow $last)"
      }
      continue
    }
    incr stitched
    lappend lengths $length
    if {[string match *stage1* $last]} {
      fail scan "chain $chain ends on a synchronizer's first stage ($last)"
    } else {
      pass scan "chain $chain runs through $length flops and ends on $last"
    }
  }
  if {$started == 0} {
    puts "NOTE scan: no chain is stitched yet, so chains are not judged"
  } elseif {$stitched > 0} {
    if {[dict size $on_chain] == $scan_flops} {
      pass scan "all $scan_flops scan flops are on a chain"
    } else {
      fail scan "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
    }
    if {[llength $lengths] > 1 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
      fail scan "chains are unbalanced: $lengths"
    }
  }
}

# Top handlers
# H1 to H6 keep their request pins north, toward the channel or the north
# strip. H0 and H7 are mirrored, so that H0's payload pins face the hub
# above it and H7's requests the hub below it.
if {$level eq "dtu_top"} {
  set handlers [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "dtu_handler" && [regexp {^u_handler(\d)$} [$inst getName] -> index]} {
      dict set handlers $index $inst
    }
  }
  if {[dict size $handlers] == 8} {
    pass handlers "eight handler instances u_handler0 to u_handler7"
  } else {
    fail handlers "[dict size $handlers] handler instances, expected u_handler0 to u_handler7"
  }
  set wrong {}
  dict for {index inst} $handlers {
    set expected [expr {$index in {0 7} ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient], not $expected"
    }
  }
  if {[llength $wrong] == 0} {
    pass handlers "H1 to H6 placed R0, H0 and H7 placed MX"
  } else {
    fail handlers "orientations: [join $wrong {, }]"
  }

  # Channels between neighbours in a row and between the two rows
  proc handler_box {handlers index} {
    set box [[dict get $handlers $index] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set max_channel 12.0
  set neighbours {0 1 x 1 2 x 2 3 x 4 5 x 5 6 x 1 4 y 2 5 y 3 6 y}
  set gaps {}
  set wrong {}
  foreach {low high axis} $neighbours {
    if {![dict exists $handlers $low] || ![dict exists $handlers $high]} {
      lappend wrong "H$low to H$high missing"
      continue
    }
    lassign [handler_box $handlers $low] lx0 ly0 lx1 ly1
    lassign [handler_box $handlers $high] hx0 hy0 hx1 hy1
    if {$axis eq "x"} {
      set gap [um [expr {$hx0 - $lx1}]]
      set aligned [expr {$ly0 == $hy0}]
    } else {
      set gap [um [expr {$hy0 - $ly1}]]
      set aligned [expr {$lx0 == $hx0}]
    }
    lappend gaps [format "%.2f" $gap]
    if {$gap <= 0 || $gap > $max_channel || !$aligned} {
      lappend wrong [format "H%d to H%d %.2f um%s" $low $high $gap [expr {$aligned ? "" : ", not aligned"}]]
    }
  }
  if {[llength $wrong] == 0} {
    pass channels "[llength $gaps] channels between handlers, each at most $max_channel um ([join [lsort -unique $gaps] {, }] um)"
  } else {
    fail channels "channels wider than $max_channel um, closed or misaligned: [join $wrong {, }]"
  }

  # Notch: the hard placement blockage in the die's north-east corner
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $notch] == 0} {
    fail notch "no placement blockage in the north-east corner of the die"
    set notch [list [$die xMax] [$die yMax] [$die xMax] [$die yMax]]
  } else {
    lassign $notch nx0 ny0 nx1 ny1
    set die_area [expr {double([$die xMax] - [$die xMin]) * ([$die yMax] - [$die yMin])}]
    set share [expr {100.0 * ($nx1 - $nx0) * ($ny1 - $ny0) / $die_area}]
    set low_share 20.0
    set high_share 28.0
    if {$share >= $low_share && $share <= $high_share} {
      pass notch [format "the notch from (%.1f, %.1f) takes %.1f%% of the bounding box (allowed %.0f to %.0f%%)" \
        [um $nx0] [um $ny0] $share $low_share $high_share]
    } else {
      fail notch [format "the notch takes %.1f%% of the bounding box, allowed %.0f to %.0f%%" $share $low_share $high_share]
    }
  }
  lassign $notch nx0 ny0 nx1 ny1
  proc overlaps_notch {box} {
    global nx0 ny0 nx1 ny1
    return [expr {[$box xMax] > $nx0 && [$box xMin] < $nx1 && [$box yMax] > $ny0 && [$box yMin] < $ny1}]
  }

  # Nothing placed, no row and no open signal layer inside the notch
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps_notch [$inst getBBox]]} {
      lappend inside [$inst getName]
    }
  }
  foreach row $rows {
    if {[overlaps_notch [$row getBBox]]} {
      lappend inside [$row getName]
    }
  }
  if {[llength $inside] == 0} {
    pass notch "no cell, handler or row lies in the notch"
  } else {
    fail notch "[llength $inside] cells or rows lie in the notch, such as [lrange $inside 0 4]"
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    # The pin layers' obstructions stand up to 0.1 um past the edges that
    # the host pins meet, and M1 and M2's 0.036 um past the south edge.
    if {[um [expr {[$box xMin] - $nx0}]] <= 0.1 && [$box xMax] >= $nx1 && [$box yMax] >= $ny1
        && [um [expr {[$box yMin] - $ny0}]] <= 0.1} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set open {}
  for {set level_number 1} {$level_number <= [$top_level getRoutingLevel]} {incr level_number} {
    set layer [[[ord::get_db] getTech] findRoutingLayer $level_number]
    if {[lsearch -exact $covered [$layer getName]] < 0} {
      lappend open [$layer getName]
    }
  }
  if {[llength $open] == 0} {
    pass notch "routing obstructions cover the notch, to within 0.1 um of its inside edges, on every signal layer up to $routing_top"
  } else {
    fail notch "the notch has no routing obstruction on [join $open {, }]"
  }

  # Pins by interface and edge
  # pl_ on the west edge beside the hub, between H0 and H7. hw_valid,
  # hw_addr and hw_credit on the notch's west edge, hw_data and hw_be on
  # its south edge, both within corner_reach of the inside corner. All
  # other pins on the south edge below H0.
  set corner_reach 130.0
  set tolerance [expr {round(0.01 * $dbu)}]
  set hub_y0 [expr {[dict exists $handlers 0] ? [lindex [handler_box $handlers 0] 3] : [$die yMin]}]
  set hub_y1 [expr {[dict exists $handlers 7] ? [lindex [handler_box $handlers 7] 1] : [$die yMax]}]
  set south_x1 [expr {[dict exists $handlers 0] ? [lindex [handler_box $handlers 0] 2] : [$die xMax]}]
  set counts [dict create]
  set wrong {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$port getName]
    set pins [$port getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name (unplaced)"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch -glob $name {
      pl_* {
        set rule "west edge beside the hub"
        set ok [expr {[$box xMin] <= [$die xMin] && $y >= $hub_y0 && $y <= $hub_y1}]
      }
      hw_data* - hw_be* {
        set rule "notch's south edge"
        set ok [expr {abs([$box yMax] - $ny0) <= $tolerance && $x >= $nx0 && [um [expr {$x - $nx0}]] <= $corner_reach}]
      }
      hw_* {
        set rule "notch's west edge"
        set ok [expr {abs([$box xMax] - $nx0) <= $tolerance && $y >= $ny0 && [um [expr {$y - $ny0}]] <= $corner_reach}]
      }
      default {
        set rule "south edge below H0"
        set ok [expr {[$box yMin] <= [$die yMin] && $x <= $south_x1}]
      }
    }
    dict incr counts $rule
    if {!$ok} {
      lappend wrong "$name (not on the $rule)"
    }
  }
  if {[llength $wrong] == 0} {
    set summary [lmap {rule count} $counts {format "%d on the %s" $count $rule}]
    pass pins [join $summary ", "]
  } else {
    fail pins "[llength $wrong] pins on the wrong edge, such as [lrange $wrong 0 4]"
  }
}

puts "Floorplan check: $checked rules checked, $failures failed"
if {$failures > 0} {
  exit 1
}
