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
global_route -end_incremental
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect

# Write the database and its exchange files
write_db $::env(ECO_OUT_DIR)/6_final.odb
write_def $::env(ECO_OUT_DIR)/6_final.def
write_verilog $::env(ECO_OUT_DIR)/6_final.v
puts "ECO: written to $::env(ECO_OUT_DIR)"
