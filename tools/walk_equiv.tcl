# Synthesis of one walk form

# Take the settings as name and value pairs
set options [dict merge {macros {} sdc {} threads 4} $argv]
set form [dict get $options form]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]
puts "walk_equiv: synthesis of $top with the $form walk into $out"

# Read the slow corner, standard cells first and macros last
foreach lib [dict get $options cells] {
  read_liberty $lib
}
foreach lib [dict get $options macros] {
  read_liberty $lib
}

# Bar the same cells as the handler build
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Keep registers as written, each with its source value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design with the chosen walk
read_rtl -top $top {*}[dict get $options rtl]
link_design $top

# Read the constraints, or time the bare clock
if {[dict get $options sdc] ne {}} {
  read_sdc -read_dir /opt/signoff [dict get $options sdc]
} else {
  create_clock -name clk -period 1250 [get_ports clk]
}

# Build
synthesize -stages $out/stages
write_netlist $out/netlist.v
report_results > $out/results.txt
stat > $out/cells.txt

# Time every path into the block and row address registers
set step_ends [get_pins -quiet {*u_walk.block_addr*/D *u_walk.row_addr*/D}]
if {[llength $step_ends] == 0} {
  error "walk_equiv: no walk address registers in the $form netlist"
}
report_checks -path_count 1 -to $step_ends -format full > $out/walk_all.txt
report_checks -path_count 10 -to $step_ends -format end >> $out/walk_all.txt

# Time the step alone
# The load at packet start comes from the checkpoint SRAM, the packet base
# and the header check flags, so paths from those are left out here.
set load_starts {*u_ckpt.* *packet_base* *check_*}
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
puts "walk_equiv: $form walk synthesized"
