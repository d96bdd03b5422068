# Bouar-DTU top, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode: scan enable high
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets come straight from the pins
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Every port gets half the shift period
set half 5000

# Scan chains 0 to 18 are clocked by clk and chain 19 by hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# Core domain inputs
set core_in [get_ports [concat {pl_valid pl_data[*] pl_hdr[*] pl_first pl_last pl_bytes[*]} \
  {ck_valid ck_data[*] hw_credit scan_en test_mode} $core_scan_in]]
set_input_delay {*}$core -max $half $core_in
set_input_delay {*}$core -min 0 $core_in

# Core domain outputs
set core_out [get_ports [concat {pl_ready ck_credit hw_valid hw_addr[*] hw_data[*] hw_be[*]} \
  {cpl_valid cpl_msg[*]} $core_scan_out]]
set_output_delay {*}$core -max $half $core_out
set_output_delay {*}$core -min 0 $core_out

# Fabric domain ports
set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn scan_in[19]}]
set fabric_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[19]}]
set_input_delay {*}$fabric -max $half $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_output_delay {*}$fabric -max $half $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Core reset
# In test mode rst_n drives the register resets directly, and it also forces
# the handshake outputs low without a clock. It has no input delay, and one
# shift period bounds it, because an input delay of half the period would
# leave nothing for the path from rst_n through to an output port.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
# The reset is held inactive while the chains shift, so no removal window applies.
set_false_path -hold -from [get_ports rst_n]

# Core and fabric crossings
# The functional crossings stay bounded as in functional mode. Shift paths
# never cross, because chain 19 holds the hclk registers alone.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1250
# The same bound from hclk to clk.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1250
# hresetn clears the core side request synchronizer without a clk edge. It
# arrives with its hclk input delay, and the clear then gets one core period.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] [expr {$half + 1250}]
# The clocks are asynchronous, so no hold relation exists from clk to hclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
