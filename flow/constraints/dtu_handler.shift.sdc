# Bouar-DTU handler, scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Shift mode: scan enable high
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets come straight from the pin
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port gets half the shift period
set half 5000

# Inputs
set data_in [get_ports {pkt_valid pkt_first pkt_last pkt_data[*] pkt_msg[*] pkt_slot[*] pkt_offset[*]
  pkt_length[*] pkt_base[*] fill_valid fill_data[*] cfg_valid cfg_slot[*] cfg_field[*] cfg_value[*]
  req_ready scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max $half $data_in
set_input_delay {*}$core -min 0 $data_in

# Outputs
set data_out [get_ports {pkt_done fill_done err_valid err_code[*] err_msg[*] req_valid req_addr[*]
  req_data[*] req_be[*] req_msg[*] scan_out[*]}]
set_output_delay {*}$core -max $half $data_out
set_output_delay {*}$core -min 0 $data_out

# Core reset
# In test mode rst_n drives the register resets directly. It has no input
# delay, and one shift period bounds it like the functional reset.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
# The reset is held inactive while the chains shift, so no removal window applies.
set_false_path -hold -from [get_ports rst_n]
