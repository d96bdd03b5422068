# Top level

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCRIPT_DIR := $(FLOW_DIR)/scripts
BUILD_ROOT := $(abspath $(FLOW_DIR)/../build)

export DESIGN_NAME = dtu_top
export DESIGN_NICKNAME = dtu_top
export PLATFORM = asap7

# Netlist and constraints
# The floorplan hook and the clock tree hook read the layout's own
# constraints, which leave the test ports free.
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export DTU_CONSTRAINTS_DIR = $(FLOW_DIR)/constraints
export DTU_SDC_FILE = $(FLOW_DIR)/constraints/dtu_top.flow.sdc
export DTU_SCRIPTS_DIR = $(SCRIPT_DIR)

# Handler views
# The handler flow's own abstract and slow view are taken once both exist.
# Until then the interim views made from the placed handler in build/top_pd
# stand in. Give HANDLER_VIEW_DIR on the command line to hold one choice
# while the handler is rebuilt.
HANDLER_BASE = $(BUILD_ROOT)/dtu_handler/results/asap7/dtu_handler/base
HANDLER_VIEWS = $(wildcard $(HANDLER_BASE)/dtu_handler.lef $(HANDLER_BASE)/dtu_handler_slow.lib)
HANDLER_VIEW_DIR ?= $(if $(word 2,$(HANDLER_VIEWS)),$(HANDLER_BASE),$(BUILD_ROOT)/top_pd)
export DTU_HANDLER_VIEW_DIR = $(HANDLER_VIEW_DIR)
export ADDITIONAL_LEFS = $(HANDLER_VIEW_DIR)/dtu_handler.lef
export ADDITIONAL_LIBS = $(HANDLER_VIEW_DIR)/dtu_handler_slow.lib
export ADDITIONAL_GDS = $(firstword $(wildcard $(HANDLER_VIEW_DIR)/dtu_handler.gds $(HANDLER_VIEW_DIR)/6_final.gds))
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(HANDLER_VIEW_DIR)/dtu_handler_fast.lib
export LAYER_PARASITICS_FILE = $(SCRIPT_DIR)/top_wire_rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline hook sizes the die from the handler's abstract. The area
# below is the first cut and is replaced there.
export DIE_AREA = 0 0 630 445
export CORE_AREA = 0 0 630 445
export PRE_FLOORPLAN_TCL = $(SCRIPT_DIR)/top_outline.tcl
export FOOTPRINT_TCL = $(SCRIPT_DIR)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(SCRIPT_DIR)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPT_DIR)/top_handlers.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(SCRIPT_DIR)/top_pdn.tcl
export POST_PDN_TCL = $(SCRIPT_DIR)/top_pdn_trim.tcl

# Placement
# The guides hold units in their strips during global placement only.
# Cells added there would join no guide and be pushed out of the strips, so
# the placer keeps the netlist as it is, ports get no buffers from the flow,
# and repair buffers the long wires once the guides are gone. The hook after
# global placement puts a buffer on each port that meets logic.
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(SCRIPT_DIR)/top_guides.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPT_DIR)/top_post_place.tcl
export DONT_BUFFER_PORTS = 1
export GPL_KEEP_OVERFLOW = 0
export POST_RESIZE_TCL = $(SCRIPT_DIR)/top_repair.tcl
# Repair buffers long wires to 80% of the slew limit. At sign-off of run 34
# the extracted slew at twelve of its buffers' inputs reached 0.43 ns
# against 0.32 ns. A margin of 35% (run 38) did not help: the pins over the
# limit then were scan inputs behind the chains' restitch after the tree.
export SLEW_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(SCRIPT_DIR)/top_post_detail_place.tcl

# Spare cells, as the specification's Spare cells section plans them
# The handler's kit without its scan flop on an 80 um grid over the hub,
# strips and channels, with clusters of their own over ingress,
# distribution, the merge stages, completion and the host port: about 2% of
# the top's synthesized cells. With a spare flop in each cluster, detailed
# routing stalled at about 13,400 M7 shorts between the climbs over H0, and
# the same placement routed clean without them. No cluster stands within
# 20 um of the buffers of the climbs over H0, the leads over H7 and the
# column branches, whose wires keep their tracks.
export SPARE_KIT = INVx2:2 BUFx4:2 NAND2x1:3 NOR2x1:3 AOI21x1:2 OAI21x1:2 \
  AOI22x1:1 OAI22x1:1 XOR2x1:1 XNOR2x1:1 TIEHIx1:1
export SPARE_VT = R
export SPARE_CLOCK = clk
export SPARE_PITCH = 80
export SPARE_KEEP_OUT = 20
export SPARE_KEEP_CELLS = hub_crossing_* u_handler0_lead_* u_handler7_lead_* dist_column*
export SPARE_DENSE = u_ingress:3 u_dist:2 u_merge_hub:1 u_merge_col1:1 u_merge_col2:1 \
  u_merge_col3:1 u_completion:2 u_host_port:2

# Clock tree
# The tree's options are the router's own. Repair waits for the hook, which
# restitches the chains leaf by leaf and reads the constraints again.
export CTS_ARGS = $(TOP_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCRIPT_DIR)/top_post_cts.tcl
# Hold is repaired to 18 ps above the constraints' own 8 ps of uncertainty.
# With 10 ps, sign-off of run 36 found 13 ends short by up to 7.5 ps after
# extraction, and with none (run 38) 112 ends short by up to 23.5 ps at the
# fast corner. A margin of 20 ps had put 10,000 buffers on nearly every
# shift path and payload input, but that was before run 27, with a later
# tree and without port buffers.
export HOLD_SLACK_MARGIN = 18

# Routing
# Global routing may end with overflow, so that detailed routing still
# gets its try and the reports are written. Up to 60 rounds clear the last
# few tracks: in run 57 the overflow still fell by one track every other
# round when the 30th ended at 7.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose -allow_congestion
# Repair after global routing is left out. Reading the routes' detours as
# long wires, it put 50,000 buffers into the strips, and the overflow grew
# from 23,000 to 167,000 tracks. Timing is repaired after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
# The kept nets' lengths are bounded before each routing step.
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPT_DIR)/top_kept_nets.tcl
export PRE_DETAIL_ROUTE_TCL = $(SCRIPT_DIR)/top_kept_nets.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(SCRIPT_DIR)/top_fastroute.tcl
# Detailed routing stops after ten rounds. From the fifth round on the count
# held at about 1,150 through round 21, nearly all of it five pairs of nets
# that share an M7 track over H0, which more rounds do not part.
export DETAILED_ROUTE_END_ITERATION = 10

# Timing ECO
# Setup, hold and limits are repaired once more on the routed top before
# the fillers go in (top_eco.tcl), on the forecast's parasitics: each round
# extracts the routed design with the open extractor in sign-off's setting
# and reads it back. On sign-off's 200 worst ends of the release 1.0 route
# the forecast read setup at most 1.9 ps and hold at most 0.1 ps better
# than sign-off, where the router's own extraction read them up to 49.0 and
# 25.3 ps better (Flow against sign-off, in the constraints document). The
# margins cover only what the forecast does not:
# - Setup aims 5 ps above zero, over the forecast's 1.9 ps. The nets that a
#   round changes are timed without their wires until the next round's
#   extraction, which read them 7.8 to 15.2 ps slower than the repair had
#   (run 63). Rounds then go on, and a round that lost is undone.
# - Hold aims 10 ps above the constraints' uncertainty. Flat timing asks
#   5 ps of hold on the top's port paths, the flow's flat mean was 0.4 ps
#   off flat timing's at FF, and a handler revision that moves its
#   registers' mean latency by 5 ps moves the flat mean by 4 ps.
# - The repair of limits keeps 5% of the slew limit free. On the release
#   1.0 route the forecast read the slowest handler pin at 309.46 ps and
#   sign-off at 309.44 ps, 3.2% under its limit.
# - Kept wires that reach a load at over 200 ps on the router's extraction
#   are freed for the repair, and a column branch that reaches a handler's
#   pin at over 200 ps gets a buffer of its own right below that pin: the
#   handlers' pins allow 0.26 to 0.32 ns, and sign-off read such far ends up
#   to 24% slower than the router (run 52).
export PRE_FILLCELL_TCL = $(SCRIPT_DIR)/top_eco.tcl
export ECO_FREE_SLEW = 200
export ECO_LEAD_SLEW = 200
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
export ECO_SLEW_MARGIN = 5
export ECO_ROUNDS = 4
export ECO_ROUTER_SETUP_MARGIN = 25
export ECO_ROUTER_HOLD_MARGIN = 30
export ECO_ROUTER_SLEW_MARGIN = 20
export ECO_ROUTER_ROUNDS = 3
# A round of pulled gates (top_eco.tcl) moves a gate on a path still short of
# setup whose way in and out makes a detour of over 100 um: the stranded
# AO21 of run 72 made 250 um, and a gate placed between its neighbours
# makes none.
export ECO_PULL_DETOUR = 100
export ECO_PULL_ROUNDS = 1
