# Metal-only ECO on the routed handler

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# Record every cell's master, place and orientation
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "ECO plan names $name, which the base lacks"
  }
  return $inst
}

proc find_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 981 "[$inst getName] has no pin $name"
  }
  return $iterm
}

# Find or make the net that a plan row names
proc plan_net {kind first second} {
  set block [ord::get_db_block]
  switch $kind {
    pin {
      set iterm [find_pin [find_inst $first] $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${first}_$second"]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [[$block findBTerm $first] getNet]
    }
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
      return $net
    }
    lo {
      return [$block findNet "spare_c${first}_lo"]
    }
    hi {
      set iterm [find_pin [find_inst "spare_c${first}_tiehi_0"] H]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "spare_c${first}_hi"]
        $iterm connect $net
      }
      return $net
    }
  }
  utl::error FLW 982 "unknown net kind $kind in the ECO plan"
}

# Find the tie net of the nearest spare cluster
proc nearest_tie {x y} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c*_tielo [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [[$inst findITerm L] getNet]]
    }
  }
  return [lindex $best 1]
}

# Free the spares and their tie nets for the edit
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_c* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Carry out the plan
set touched [dict create]
set counts [dict create connect 0 move 0 dead 0]
set plan [open $::env(ECO_PLAN)]
while {[gets $plan line] >= 0} {
  lassign [split $line "\t"] action name pin kind first second
  dict incr counts $action
  if {$action eq "dead"} {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      if {[$iterm isInputSignal]} {
        set tie [nearest_tie $x $y]
        $iterm connect $tie
        dict set touched [$tie getName] 1
      }
    }
    continue
  }
  set iterm [find_pin [find_inst $name] $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  set net [plan_net $kind $first $second]
  $iterm connect $net
  dict set touched [$net getName] 1
}
close $plan
puts "ECO: [dict get $counts connect] spare pins connected, [dict get $counts move] base inputs moved, [dict get $counts dead] base cells left dead"

# Keep the spares from later repair again
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Check that no cell moved, changed or went
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    utl::error FLW 983 "the ECO added $name"
  }
  if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 984 "the ECO changed $name"
  }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
  utl::error FLW 985 "the ECO removed cells"
}

# Route the touched nets again
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
global_connect
puts "ECO: $rerouted nets routed again"

# Write the database and its exchange files
write_db $::env(ECO_OUT_DIR)/6_final.odb
write_def $::env(ECO_OUT_DIR)/6_final.def
write_verilog $::env(ECO_OUT_DIR)/6_final.v
puts "ECO: written to $::env(ECO_OUT_DIR)"
