# Functional ECO on the routed handler

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# Record the base cells and lock them
set base_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
  if {[$inst getPlacementStatus] ni {FIRM COVER}} {
    $inst setPlacementStatus LOCKED
  }
}

# Take on the patched netlist
# The update keeps every cell that still serves and puts new cells beside
# their fan-in. Fill and decap cells make way for them and are placed again
# at the end.
set fill_masters $::env(FILL_CELLS)
set removed_fill 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "ECO: $removed_fill fill and decap cells removed"

# Take the spares out and give the ECO netlist the base's scan chains
# A change that the spares cannot serve gives them up.
source [file join [file dirname [info script]] eco_remove_spares.tcl]
write_verilog [file join $::env(ECO_OUT_DIR) base_without_spares.v]
exec python3 $::env(ECO_SCAN_SCRIPT) [file join $::env(ECO_OUT_DIR) base_without_spares.v] $::env(ECO_SYNTH) \
  $::env(ECO_NETLIST) >@ stdout
source $::env(NETLIST_UPDATE_TCL)

# Delay each new scan link
# A new register's output reaches its neighbour's scan input straight, a
# path that misses hold at the fast corner by about 10 ps, so the link gets
# two buffers in front of that input, as the base's hold repair gave others.
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      continue
    }
    set pin "[[$iterm getInst] getName]/SI"
    for {set stage 0} {$stage < 2} {incr stage} {
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $pin] \
        -buffer_name eco_hold -net_name eco_hold
    }
    puts "ECO: scan link from [$inst getName] to $pin delayed by two buffers"
  }
}

# Legalize the new cells around the locked ones
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Route the changed nets with the handler's layers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Clock each new register from its nearest register's leaf
# The netlist update hangs a new register on the first net of the tree that
# carries its clock, next to the root, where it saw 58 ps of slew and
# arrived 80 ps early. It moves to the leaf net of the nearest register
# whose leaf clocks registers only and reaches the clock port through
# buffers alone, not through a clock gate, and both nets are routed again.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : ""}]
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return [[$driver getMaster] getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc register_leaf {net} {
  if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]] || [clock_source $net] ne "clk"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![string match {*DFF*} [[[$iterm getInst] getMaster] getName]] && \
        ![string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_nets $net]} {
    dict set leaf_nets $net [register_leaf $net]
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  set nearest_distance 0
  foreach other [$block getInsts] {
    if {![dict exists $base_cells [$other getName]] || ![string match SDF* [[$other getMaster] getName]]} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {![dict get $leaf_nets $net]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 920 "no register leaf for [$inst getName]"
  }
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set leaf [[$nearest findITerm CLK] getNet]
  $clock_pin disconnect
  $clock_pin connect $leaf
  foreach net [list $old_net $leaf] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "ECO: %s clocked from %s (was %s), like %s %.1f um away, %d sinks" [$inst getName] \
    [$leaf getName] [$old_net getName] [$nearest getName] [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}] \
    [expr {[llength [$leaf getITerms]] - 1}]]
}
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect

# Write the chains as they stand
set report [open $::env(ECO_OUT_DIR)/scan_chains.txt w]
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> chain]} {
    continue
  }
  set flops {}
  set net [$port getNet]
  for {set step 0} {$step < 100000} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      lappend flops [$driver getName]
      set net [[$driver findITerm SI] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  set flops [lreverse $flops]
  puts $report "chain $chain [llength $flops] scan_in\[$chain\] scan_in\[$chain\] -> [lindex $flops 0] ... [lindex $flops end] -> scan_out\[$chain\]"
}
close $report

# Write the database and its exchange files
write_db $::env(ECO_OUT_DIR)/6_final.odb
write_def $::env(ECO_OUT_DIR)/6_final.def
write_verilog $::env(ECO_OUT_DIR)/6_final.v
puts "ECO: written to $::env(ECO_OUT_DIR)"
