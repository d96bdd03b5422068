# Synthesis of one level

# Take the settings as name and value pairs
set options [dict merge {macros {} blackbox {} threads 4} $argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]
puts "synth: $top into $out"

# Read the slow corner, standard cells first and macros last
foreach lib [dict get $options cells] {
  read_liberty $lib
}
foreach lib [dict get $options macros] {
  read_liberty $lib
}

# Bar flops without a scan twin and the cells that layout bars too
# DFFASRHQNx1 stays allowed although it has no scan twin, because it is the
# only flop with an asynchronous clear and the synchronizers need it.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Keep registers as written
# The rtl check pairs registers by name and cannot follow registers that are
# dropped or merged because they are equal or constant from reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set boxes {}
foreach module [dict get $options blackbox] {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}[dict get $options rtl]
link_design $top

# Read the functional constraints and any flow-only additions, in order
foreach sdc [dict get $options sdc] {
  read_sdc -read_dir /opt/signoff $sdc
}

# Time the core reset like a data input, for synthesis only
# A reset input under a delay bound counts as asynchronous here, and the test
# mode bypass in front of the reset synchronizer is then built as a mux with
# a consensus term on rst_n. With test_mode at 0 that term changes nothing,
# but it leaves rst_n wired past the synchronizer, which the crossing check
# of sign-off rejects. An input delay of 0 keeps the paths to the outputs
# that rst_n forces low within one core period, as the bound does.
unset_path_exceptions -from [get_ports rst_n]
set_input_delay -clock clk 0 [get_ports rst_n]

# Build
puts "synth: mapping $top"
synthesize -stages $out/stages
write_netlist $out/$top.v

# Drop the parameters of black-box instances
# A black box stands for a hardened level, built with its own parameter
# values, and the layout's netlist reader takes no parameters. The values
# dropped are printed for the log.
if {[llength [dict get $options blackbox]] > 0} {
  set stream [open $out/$top.v]
  set netlist [read $stream]
  close $stream
  foreach module [dict get $options blackbox] {
    set pattern "(\\m${module})\\s*#\\((\[^;\]*?)\\)\\s+(\\S+)\\s*\\("
    foreach {match name values instance} [regexp -all -inline $pattern $netlist] {
      puts "synth: $instance of $module drops #($values)"
    }
    regsub -all $pattern $netlist {\1 \3 (} netlist
  }
  set stream [open $out/$top.v w]
  puts -nonewline $stream $netlist
  close $stream
}

# Report
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 -format full > $out/paths.txt
report_wns > $out/wns.txt

# Count cells by kind and threshold flavour
set counts [dict create cells 0 logic 0 buffers 0 flops 0 macros 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $ref]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $ref]} {
    dict incr counts flops
  } elseif {[regexp {^(BUF|TIEHI|TIELO|HB)} $ref]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
  switch -glob $ref {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
set report [open $out/counts.txt w]
dict for {kind number} $counts {
  puts $report "$kind $number"
}
close $report
puts "synth: $top counts $counts"
