# Bouar-DTU handler, functional mode

# Clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The SRAMs have a typical view only, so their delays carry 10% each way.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Functional mode: scan enable low
set_case_analysis 0 [get_ports scan_en]
# Functional mode: resets come from the synchronizer, not from the pin
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Payload, fill and configuration from the distribution registers
set south_in [get_ports {pkt_valid pkt_first pkt_last pkt_data[*] pkt_msg[*] pkt_slot[*] pkt_offset[*]
  pkt_length[*] pkt_base[*] fill_valid fill_data[*] cfg_valid cfg_slot[*] cfg_field[*] cfg_value[*]}]
set_input_delay {*}$core -max 500 $south_in
set_input_delay {*}$core -min 0 $south_in

# Buffer and fill returns, errors
set south_out [get_ports {pkt_done fill_done err_valid err_code[*] err_msg[*]}]
set_output_delay {*}$core -max 500 $south_out
set_output_delay {*}$core -min 0 $south_out

# Write requests to the merge stage
set north_out [get_ports {req_valid req_addr[*] req_data[*] req_be[*] req_msg[*]}]
set_output_delay {*}$core -max 500 $north_out
set_output_delay {*}$core -min 0 $north_out
set_input_delay {*}$core -max 500 [get_ports req_ready]
set_input_delay {*}$core -min 0 [get_ports req_ready]

# Scan and test controls
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 625 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Core reset
# rst_n asserts the handler reset without a clock and is released through
# the handler's own synchronizer, so it has no input delay. One core period
# bounds it on its way to the synchronizer clear pins.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1250
# A synchronized release has no removal window to hold.
set_false_path -hold -from [get_ports rst_n]
