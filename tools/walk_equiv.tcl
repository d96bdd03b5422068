# Handler synthesis for the walk comparison

# Take the settings as name and value pairs
set options [dict merge {macros {} extra {} threads 4 top dtu_handler} $argv]
set form [dict get $options form]
set out [dict get $options out]
set top [dict get $options top]
file mkdir $out
set_thread_count [dict get $options threads]
puts "walk_equiv: synthesis of the $form walk into $out"

# Read the slow corner, standard cells first and macros last
foreach lib [dict get $options cells] {
  read_liberty $lib
}
foreach lib [dict get $options macros] {
  read_liberty $lib
}

# Bar the same cells as the handler build
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the handler with the chosen walk
read_rtl -top $top {*}[dict get $options rtl] [dict get $options walk] {*}[dict get $options extra]
link_design $top
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Build
synthesize -stages $out/stages
write_netlist $out/netlist.v
report_results > $out/results.txt
stat > $out/cells.txt

# Time the walk step into the block and row address registers
set step_ends [get_pins -quiet {*u_walk.block_addr*/D *u_walk.row_addr*/D}]
if {[llength $step_ends] == 0} {
  error "walk_equiv: no walk address registers in the $form netlist"
}
report_checks -path_count 1 -to $step_ends -format full > $out/walk_all.txt
report_checks -path_count 10 -to $step_ends -format end >> $out/walk_all.txt

# Time the step alone, without the load from the checkpoint entry
# The load at packet start starts at the checkpoint SRAM, the packet base and
# the header check flags. The rest are the walk state, the slot copy and the
# split and queue flags behind emit_ready.
set load_starts {u_ckpt.* packet_base* check_*}
set step_starts {}
foreach cell [all_registers -cells] {
  set name [get_property $cell full_name]
  set from_load 0
  foreach pattern $load_starts {
    if {[string match $pattern $name]} {
      set from_load 1
    }
  }
  if {!$from_load} {
    lappend step_starts $cell
  }
}
report_checks -path_count 1 -from $step_starts -to $step_ends -format full > $out/walk_step.txt
report_checks -path_count 10 -from $step_starts -to $step_ends -format end >> $out/walk_step.txt
puts "walk_equiv: $form walk done"
