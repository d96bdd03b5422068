# Timing repair on a routed database, for the layout's ECO stage
#
# laypnr's repair_routed_timing extracts the routed wires, repairs setup,
# hold, slew and capacitance against them, routes each round's changes
# again and undoes a round that lost. The calling hook has read the
# constraints. The margins, in ps, and the number of rounds are the
# layout's settings, given by its configuration:
#   ECO_ROUTER_SETUP_MARGIN, ECO_ROUTER_HOLD_MARGIN, ECO_ROUTER_ROUNDS, and ECO_ROUTER_SLEW_MARGIN, the
#   share of the slew limit, in percent, that the repair of limits keeps free
# Detailed routing keeps the route stage's limit on its rounds.

repair_routed_timing \
  -rounds $::env(ECO_ROUTER_ROUNDS) \
  -setup_margin $::env(ECO_ROUTER_SETUP_MARGIN) \
  -hold_margin $::env(ECO_ROUTER_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(ECO_ROUTER_SLEW_MARGIN)] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
