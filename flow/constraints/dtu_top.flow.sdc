# Bouar-DTU top, layout flow

# Read the functional constraints
source $::env(DTU_CONSTRAINTS_DIR)/dtu_top.func.sdc

# Free the test ports
# Sign-off holds scan_en and test_mode by case analysis in each mode. The
# flow leaves both free, so that hold is repaired on the shift paths of the
# top's chains as well as on the functional ones.
unset_case_analysis [get_ports {scan_en test_mode}]

# Leave the test ports' own paths untimed
# Freed, scan_en and test_mode would be timed at the core period from their
# input delay through the scan enable tree and the reset bypass to every
# flop, and into the hclk flops under the crossing bound, which no mode of
# sign-off asks: func holds both at 0, and shift holds both at 1. The shift
# paths from flop to flop stay timed.
set_false_path -from [get_ports {scan_en test_mode}]

# Bound the reset's way to the outputs through the bypass
# With test_mode free, rst_n also reaches the four handshake outputs that
# the reset forces low (pl_ready, ck_credit, hw_valid, cpl_valid) through
# the reset synchronizers' test bypass. Sign-off's func mode holds test_mode
# at 0, where no path from rst_n reaches an output (its bound there matched
# no path at sign-off of run 42), and shift gives the reset one shift
# period. The layout gives this way one core period with the receiver's
# half period on top, so that it is not repaired against a bound that no
# mode asks.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [all_outputs] [expr {1250 + 625}]
