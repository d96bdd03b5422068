# Bouar-DTU top, layout flow

# Read the functional constraints
# Behind the tree the flow adds, beside each core clock budget, budgets that
# count from the mean arrival over the top's and the handlers' registers, as
# flat timing does, and the harder one holds. The handlers' 54,000
# registers are clocked earlier than the top's 14,000, and flat timing's
# reference came 24 ps earlier at FF (run 60), so the hold that repair left
# on pl_hdr[47] read 24.5 ps at the top's sign-off and 0.5 ps flat. The
# handler's views give its register count and mean latency for each corner.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source $::env(DTU_SCRIPTS_DIR)/flat_reference.tcl
  set handler_figures {}
  foreach handler [get_cells -filter "ref_name == dtu_handler" *] {
    lappend handler_figures [get_full_name $handler]/clk $::env(DTU_HANDLER_VIEW_DIR)/dtu_handler_%s_clocks.txt
  }
  flat_reference::begin clk fast slow $handler_figures
  try {
    source $::env(DTU_CONSTRAINTS_DIR)/dtu_top.func.sdc
  } finally {
    flat_reference::end
  }
} else {
  source $::env(DTU_CONSTRAINTS_DIR)/dtu_top.func.sdc
}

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
