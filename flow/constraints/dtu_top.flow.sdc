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

# Tighten the crossing bounds for the layout
# The paths that cross between clk and hclk are bounded to one core period
# (1,250 ps), and the longest of them, the register read from the
# crossing's address to the core's read data, runs through the hub's long
# wires. Sign-off reads such wire-heavy paths slower than the layout's own
# extraction: 40 ps on that path in run 47, which missed sign-off by 12 ps
# with 27 ps to spare in the flow. The layout therefore aims at 60 ps less,
# 5% of the bound. Sign-off keeps the bound of the functional constraints.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] [expr {1250 - 60}]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] [expr {1250 - 60}]

# Read wires slower in the layout
# Sign-off's extraction reads long wires slower than the layout's: by 20 to
# 30 ps on the column branches that climb to H6 (run 50 missed setup there
# by 12.7 ps at sign-off, with 15 ps to spare in the flow), and it puts
# gated clock branches farther apart at the fast corner (run 46). The layout
# takes the late net delay 15% up instead of the functional 5%, which bears
# on the long data wires and on the capture side of hold checks alike. The
# early derate and the cells' derates stay as they are.
set_timing_derate -late 1.15 -net_delay
