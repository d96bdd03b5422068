# Bouar-DTU top, functional mode

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode: scan enable low
set_case_analysis 0 [get_ports scan_en]
# Functional mode: resets come from the synchronizers, not from the pins
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan chains 0 to 18 are clocked by clk and chain 19 by hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Payload stream
set payload_in [get_ports {pl_valid pl_data[*] pl_hdr[*] pl_first pl_last pl_bytes[*]}]
set_input_delay {*}$core -max 560 $payload_in
set_input_delay {*}$core -min 0 $payload_in
set_output_delay {*}$core -max 625 [get_ports pl_ready]
set_output_delay {*}$core -min 0 [get_ports pl_ready]

# Checkpoint fill link
set_input_delay {*}$core -max 500 [get_ports {ck_valid ck_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ck_valid ck_data[*]}]
set_output_delay {*}$core -max 625 [get_ports ck_credit]
set_output_delay {*}$core -min 0 [get_ports ck_credit]

# Host scatter writes
set host_out [get_ports {hw_valid hw_addr[*] hw_data[*] hw_be[*]}]
set_output_delay {*}$core -max 625 $host_out
set_output_delay {*}$core -min 0 $host_out
set_input_delay {*}$core -max 560 [get_ports hw_credit]
set_input_delay {*}$core -min 0 [get_ports hw_credit]

# Completions
set_output_delay {*}$core -max 440 [get_ports {cpl_valid cpl_msg[*]}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_msg[*]}]

# Core scan and test controls
set core_test_in [get_ports [concat {scan_en test_mode} $core_scan_in]]
set_input_delay {*}$core -max 625 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
# With scan_en at 0 every scan flop takes its D input, so in this mode the
# handlers' scan inputs (chains 0 to 15) reach no register. The handler's
# sign-off equivalence check proves its netlist with scan_en at 0 equal to
# the RTL, which does not read scan_in. Their setup paths are false here,
# and hold stays timed.
set handler_scan_in {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend handler_scan_in "scan_in\[$chain\]"
}
set_false_path -setup -from [get_ports $handler_scan_in]
set_output_delay {*}$core -max 625 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
# Outside scan shift the scan outputs carry no defined value, and the system
# must not sample them, so their setup paths are false in this mode. Hold
# stays timed.
set_false_path -setup -to [get_ports scan_out*]

# AHB-Lite slave
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Fabric reset and scan chain 19
set_input_delay {*}$fabric -max 1250 [get_ports {hresetn scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {hresetn scan_in[19]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# Core reset
# rst_n is asserted without a clock and released through the reset
# synchronizers, so it has no input delay. Bound it to one core period on its
# way to the synchronizer clear pins.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1250
# A synchronized release has no removal window to hold.
set_false_path -hold -from [get_ports rst_n]

# Core and fabric crossings
# Every path from clk to hclk ends on a two-flop synchronizer or on a register
# that a synchronized request qualifies. One core period keeps each bit of a
# transfer inside the two destination edges that the synchronizer takes.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1250
# The same bound from hclk to clk.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1250
# hresetn clears the core side request synchronizer without a clk edge. It
# arrives with its hclk input delay, and the clear then gets one core period.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] [expr {1250 + 1250}]
# The clocks are asynchronous, so no hold relation exists from clk to hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
