# Endpoint slack for the correlation with sign-off

# Read the views, one corner or the flow's two in one session
if {[info exists ::env(CORR_LIBS_FAST)] && $::env(CORR_LIBS_FAST) ne ""} {
  define_corners slow fast
  foreach lib $::env(CORR_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(CORR_LIBS_FAST) {
    read_liberty -corner fast $lib
  }
  set corners {slow fast}
} else {
  foreach lib $::env(CORR_LIBS) {
    read_liberty $lib
  }
  set corners {{}}
}
read_db $::env(CORR_ODB)

# Read the parasitics, or extract them as the router does
if {[info exists ::env(CORR_SPEF)] && $::env(CORR_SPEF) ne ""} {
  read_spef $::env(CORR_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(CORR_OUT).spef
  read_spef $::env(CORR_OUT).spef
}

# Time with the built tree
set ::clock_tree_built 1
foreach sdc $::env(CORR_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

# Write every endpoint's worst slack in ns, per corner
set out [open $::env(CORR_OUT) w]
foreach corner $corners {
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 {*}$corner_args] {
      puts $out [join [list $side [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]] $corner] \t]
    }
  }
}

# Write the slew at each block input pin in ns
if {[info exists ::env(CORR_SLEW)]} {
  foreach pin [get_pins -of_objects [get_cells -filter "is_hierarchical == false" *] -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach corner $corners {
      puts $out [join [list slew [format %.6f [expr {[get_property $pin slew_max] * 1e-3}]] [get_full_name $pin] $corner] \t]
    }
  }
}
close $out
puts "Correlation: endpoint slack written to $::env(CORR_OUT)"
