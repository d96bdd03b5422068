# Place-and-route tool

# The flow runs on laypnr, which takes OpenROAD's command line and Tcl.
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# Handler clock tree options
# laypnr's tree builder spends skew on setup unless -max_skew bounds it, and
# sign-off holds registers on port paths to 5% of the period (62 ps) from the
# mean arrival. The bound covers the whole tree. The first two options are
# the flow's defaults, which CTS_ARGS replaces.
export HANDLER_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 50

# Top clock tree options
# The same bound as the handler's, for the top's registers on port paths.
# With repeaters at most 100 um apart and a BUFx24 root the tree's registers
# came 140 ps earlier than with the defaults (880 against 1,020 ps at the
# slow corner on placement estimates), since the handlers' clock pins could
# be reached sooner.
export TOP_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -max_skew 50 \
  -distance_between_buffers 100 -root_buf BUFx24_ASAP7_75t_R

# Rounds of repair on a routed database
# The top's ECO stage opens each round with this hook, and undoes a round
# that lost.
ROUTER_HOOK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export ROUTED_ROUND_TCL ?= $(ROUTER_HOOK_DIR)/routed_round.tcl

# Timing repair on the router's own extraction
# The top's ECO stage calls this hook ahead of its rounds on the forecast.
export ROUTED_REPAIR_TCL ?= $(ROUTER_HOOK_DIR)/routed_repair.tcl

# Greatest lengths of the top's kept nets
# The top's routing hooks call this with the lengths that they derive.
export NET_LENGTH_TCL ?= $(ROUTER_HOOK_DIR)/net_lengths.tcl

# Netlist update of a routed database
# The handler's ECO stage calls this hook with the patched netlist.
export NETLIST_UPDATE_TCL ?= $(ROUTER_HOOK_DIR)/netlist_update.tcl
