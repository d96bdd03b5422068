# Functional patch of the routed handler

# The patch is found on a scratch copy of the base: the spares are taken
# out, the netlist update takes on the ECO netlist, and what it changed is
# written as the patch's cells, the base pins that move to another driver,
# the new registers' data inputs and the base cells left dead. A driver is
# named by its cell and pin, or by its port, since the base's net names
# need not survive the update.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set out $::env(ECO_OUT_DIR)

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "none"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port [$bterm getName]"
    }
  }
  return "none"
}

# Take the spares out
source [file join [file dirname [info script]] eco_remove_spares.tcl]

# Record every base input's driver
set base_driver [dict create]
set base_master [dict create]
foreach inst [$block getInsts] {
  dict set base_master [$inst getName] [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set base_driver "[$inst getName] [[$iterm getMTerm] getName]" [driver_of [$iterm getNet]]
    }
  }
}
set base_out [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    dict set base_out [$bterm getName] [driver_of [$bterm getNet]]
  }
}

# Give the ECO netlist the base's scan chains
write_verilog [file join $out base_without_spares.v]
set ::env(ECO_SCAN_NEW_OFF_CHAIN) 1
exec python3 $::env(ECO_SCAN_SCRIPT) [file join $out base_without_spares.v] $::env(ECO_SYNTH) \
  [file join $out eco_scan.v] >@ stdout
set ::env(ECO_NETLIST) [file join $out eco_scan.v]
source $::env(NETLIST_UPDATE_TCL)

# Sort the cells into base, new registers and patch cells
set patch_cells {}
set new_registers {}
foreach inst [$block getInsts] {
  if {[dict exists $base_master [$inst getName]]} {
    if {[dict get $base_master [$inst getName]] ne [[$inst getMaster] getName]} {
      utl::error FLW 970 "the update resized [$inst getName]"
    }
  } elseif {[string match SDF* [[$inst getMaster] getName]]} {
    lappend new_registers $inst
  } else {
    lappend patch_cells $inst
  }
}
set patch_names [lmap inst $patch_cells {$inst getName}]

# Name a driver for the patch: a patch cell's output net by its own name
proc patch_driver {net} {
  upvar patch_names patch_names
  set driver [driver_of $net]
  if {[lindex $driver 0] eq "pin" && [lsearch -exact $patch_names [lindex $driver 1]] >= 0} {
    return "net [$net getName]"
  }
  return $driver
}

# Write the patch as tab-separated lines
# A driver is written as three fields: net NAME -, pin CELL PIN, port NAME -
# or none - -.
proc fields {driver} {
  return [join [lrange [concat $driver - -] 0 2] "\t"]
}
set patch [open [file join $out patch.tsv] w]

# Write the patch cells with the driver of each input
foreach inst $patch_cells {
  puts $patch [join [list cell [$inst getName] [[$inst getMaster] getName]] "\t"]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
      puts $patch [join [list pin [$inst getName] [$mterm getName] out net $net -] "\t"]
    } else {
      puts $patch [join [list pin [$inst getName] [$mterm getName] in [fields [patch_driver [$iterm getNet]]]] "\t"]
    }
  }
}

# Write the new registers' data inputs
foreach inst $new_registers {
  puts $patch [join [list register [$inst getName] [fields [patch_driver [[$inst findITerm D] getNet]]]] "\t"]
}

# Write the base inputs and outputs whose driver changed
# Scan inputs follow the new registers into the chains here, but a spare
# flop is already on a chain, so they are left as they are.
set moves 0
foreach inst [$block getInsts] {
  if {![dict exists $base_master [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set key "[$inst getName] [[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal] || ![dict exists $base_driver $key] || [[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    set driver [patch_driver [$iterm getNet]]
    if {$driver ne [dict get $base_driver $key]} {
      puts $patch [join [list move {*}$key [fields $driver]] "\t"]
      incr moves
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [patch_driver [$bterm getNet]] ne [dict get $base_out [$bterm getName]]} {
    utl::error FLW 971 "the update moved the driver of output [$bterm getName]"
  }
}

# Write the base cells that the update took out
set dead 0
dict for {name master} $base_master {
  if {[$block findInst $name] eq "NULL"} {
    puts $patch [join [list dead $name $master] "\t"]
    incr dead
  }
}
close $patch
puts "ECO patch: [llength $patch_cells] patch cells, [llength $new_registers] new registers, $moves moved inputs, $dead dead cells"
