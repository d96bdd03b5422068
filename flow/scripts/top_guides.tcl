# Placement guides

# Regions steer global placement only. The placer keeps every cell that is
# not a member out of a region, so the hook after global placement removes
# them again before repair and legalization. Only registers and clock gates
# keep their unit's name, and each unit takes the logic in front of its
# registers along.
source [file join [file dirname [info script]] top_layout.tcl]
set block [ord::get_db_block]
proc top_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place units by strip
# The fill link sits in the south strip below H0, beside its ck_ pins, so
# that the fill crosses H0 only once, on its way to the hub's copy.
# The merge stages go by column into the north strip, the distribution
# registers of columns 1 to 3 into the south strip and the host port to the
# inside corner. In the hub, the ingress takes the west side, and the hub's
# distribution registers and merge stage lie between it and the corner, the
# merge stage right below H7's request pins. Left free, the hub's merge
# stage moved up into the strip beside H7, and its output bus filled that
# strip on its way down to the corner.
lassign $::top_hub hub_x0 hub_y0 hub_x1 hub_y1
set north_y0 $::top_north_y
set north_y1 $::top_notch_y
set half_channel [expr {$::top_channel / 2.0}]
set corner_reach 45.0

# Give the host port the strip below its data pins
# The host port takes 629 bits from the first merge stage on the east and
# writes 576 of them to the pins on the notch's south edge. With its strip
# ending 45 um past the corner and the pins reaching 126 um past it, two
# thirds of the outputs ran east again over the merge stage, and the north
# strip at x = 200 to 250 um held 473 of the 505 tracks of overflow after
# the tree. The strip now ends past the last data pin.
set host_reach 60.0
set corner_x1 [expr {$::top_notch_x + $host_reach}]
set column_edges {}
for {set column 1} {$column < 4} {incr column} {
  set x0 [expr {$column == 1 ? $corner_x1 : [lindex $::top_column_x $column] - $half_channel}]
  set x1 [expr {$column == 3 ? $::top_die_width : [lindex $::top_column_x [expr {$column + 1}]] - $half_channel}]
  lappend column_edges $x0 $x1
}
set hub_merge_x0 [expr {$hub_x0 + 0.25 * ($hub_x1 - $hub_x0)}]
# Below H0 the fill link takes the east third, the crossing to the core
# the next 25 um and the AHB-Lite slave the rest, beside their pins. With
# the fill link alone guided there, the placer kept the slave out and
# spread it over the channel between the rows, and its wires filled that
# channel. Left unguided, the crossing tripled the overflow below H0, and
# moved east of the distribution registers with the slave, it lengthened
# the register reads by 800 ps.
set fill_x0 [expr {$hub_x1 - 50.0}]
set crossing_x0 [expr {$fill_x0 - 25.0}]
# The south copy of the distribution registers spans the middle of columns 1
# and 2, so that its wires to H3 and H6 are no longer than those to H1 and H4.
set dist_x0 [expr {[lindex $::top_column_x 1] + 0.5 * $::top_handler_width}]
set dist_x1 [expr {[lindex $::top_column_x 2] + 0.5 * $::top_handler_width}]
set hub_merge_height 60.0
set guides [dict create \
  u_merge_col1 [list [list [lindex $column_edges 0] $north_y0 [lindex $column_edges 1] $north_y1]] \
  u_merge_col2 [list [list [lindex $column_edges 2] $north_y0 [lindex $column_edges 3] $north_y1]] \
  u_merge_col3 [list [list [lindex $column_edges 4] $north_y0 [lindex $column_edges 5] $north_y1]] \
  {u_dist.g_group[1]} [list [list $dist_x0 0 $dist_x1 $::top_row1_y]] \
  u_ckpt_link [list [list $fill_x0 0 $hub_x1 $::top_row1_y]] \
  u_ahb_regs [list [list $hub_x0 0 $crossing_x0 $::top_row1_y]] \
  u_cfg_cdc [list [list $crossing_x0 0 $fill_x0 $::top_row1_y]] \
  u_ingress [list [list $hub_x0 $hub_y0 $hub_merge_x0 $hub_y1]] \
  {u_dist.g_group[0]} [list [list $hub_merge_x0 $hub_y0 [expr {$hub_x1 - $corner_reach}] [expr {$hub_y1 - $hub_merge_height}]]] \
  u_merge_hub [list [list $hub_merge_x0 [expr {$hub_y1 - $hub_merge_height}] [expr {$hub_x1 - $corner_reach}] $hub_y1]] \
  u_host_port [list \
    [list [expr {$hub_x1 - $corner_reach}] [expr {$north_y1 - $corner_reach}] $hub_x1 $north_y1] \
    [list $hub_x1 $north_y0 $corner_x1 $north_y1]]]

# Collect each unit's named cells
set owner [dict create]
set unit_members [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict for {unit boxes} $guides {
    if {[string first "$unit." $name] == 0} {
      dict lappend unit_members $unit $inst
      dict set owner [$inst getName] $unit
      break
    }
  }
}

# Add the logic in front of each register, up to the next register, port
# or handler
proc top_is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|TAP)} [$master getName]]}]
}
set max_depth 12

# Give the fill link and the slave the logic behind their registers as well
# The fill link's read multiplexer has no name of its own and feeds both
# copies of the distribution registers. Claimed by one of them, it left the
# south strip, and the whole fill came back across H0 from there. The
# multiplexer of the slave's eight staged slots feeds the crossing, whose
# guide took it, and 1,400 of the slave's wires ran across their border.
set fanout_units {u_ckpt_link u_ahb_regs}
foreach unit $fanout_units {
  set pending {}
  foreach inst [dict get $unit_members $unit] {
    lappend pending [list $inst 0]
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] inst depth
    set pending [lrange $pending 0 end-1]
    if {$depth >= $max_depth} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set sink [$load getInst]
        if {![$load isInputSignal] || ![top_is_logic $sink] || [dict exists $owner [$sink getName]]} {
          continue
        }
        dict set owner [$sink getName] $unit
        dict lappend unit_members $unit $sink
        lappend pending [list $sink [expr {$depth + 1}]]
      }
    }
  }
}

# Give the host port the gates between its registers and its output pins
# The host data and byte enables leave their registers through an inverter
# each. Outside the guide, the placer kept those gates out of the north
# strip, which the host port and the merge stages fill, and put 376 of 633
# in the strip beside H7 at the inside corner. From there the 576 wires
# fanned out along the notch's south edge.
set port_units {u_host_port}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "OUTPUT"} {
    continue
  }
  set path {}
  set pending [list [list $net 0]]
  set found ""
  while {[llength $pending] > 0 && $found eq ""} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $owner [$source getName]]} {
        set unit [dict get $owner [$source getName]]
        if {$unit in $port_units} {
          set found $unit
        }
        continue
      }
      if {![top_is_logic $source] || $depth >= 3} {
        continue
      }
      lappend path $source
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  if {$found eq ""} {
    continue
  }
  foreach inst $path {
    dict set owner [$inst getName] $found
    dict lappend unit_members $found $inst
  }
}

dict for {unit members} $unit_members {
  set pending {}
  foreach inst $members {
    lappend pending [list $inst 0]
  }
  set added 0
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] inst depth
    set pending [lrange $pending 0 end-1]
    if {$depth >= $max_depth} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {![top_is_logic $source] || [dict exists $owner [$source getName]]} {
          continue
        }
        dict set owner [$source getName] $unit
        dict lappend unit_members $unit $source
        lappend pending [list $source [expr {$depth + 1}]]
        incr added
      }
    }
  }
  dict set cone_sizes $unit $added
}

# Make one region and group for each unit
dict for {unit boxes} $guides {
  set label [regsub -all {[^A-Za-z0-9]+} $unit _]
  set region [odb::dbRegion_create $block "guide_$label"]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [top_dbu $x0] [top_dbu $y0] [top_dbu $x1] [top_dbu $y1]
  }
  set group [odb::dbGroup_create $region "guide_$label"]
  set members {}
  if {[dict exists $unit_members $unit]} {
    set members [dict get $unit_members $unit]
  }
  foreach inst $members {
    $group addInst $inst
  }
  set shown [lmap box $boxes {format "(%.1f, %.1f) to (%.1f, %.1f)" {*}$box}]
  puts [format "Top guide: %-18s %5d cells, %5d of them logic, in %s" $unit [llength $members] \
    [dict get $cone_sizes $unit] [join $shown ", "]]
}
