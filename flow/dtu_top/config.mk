# Top level

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCRIPT_DIR := $(FLOW_DIR)/scripts
BUILD_ROOT := $(abspath $(FLOW_DIR)/../build)

export DESIGN_NAME = dtu_top
export DESIGN_NICKNAME = dtu_top
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export DTU_SDC_FILE = $(TOP_SDC)

# Handler views
# The handler flow's own abstract and slow view are taken once both exist.
# Until then the interim views made from the placed handler in build/top_pd
# stand in. Give HANDLER_VIEW_DIR on the command line to hold one choice
# while the handler is rebuilt.
HANDLER_BASE = $(BUILD_ROOT)/dtu_handler/results/asap7/dtu_handler/base
HANDLER_VIEWS = $(wildcard $(HANDLER_BASE)/dtu_handler.lef $(HANDLER_BASE)/dtu_handler_slow.lib)
HANDLER_VIEW_DIR ?= $(if $(word 2,$(HANDLER_VIEWS)),$(HANDLER_BASE),$(BUILD_ROOT)/top_pd)
export ADDITIONAL_LEFS = $(HANDLER_VIEW_DIR)/dtu_handler.lef
export ADDITIONAL_LIBS = $(HANDLER_VIEW_DIR)/dtu_handler_slow.lib
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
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

# Placement
# The guides hold units in their strips during global placement only.
# Cells added there would join no guide and be pushed out of the strips, so
# the placer keeps the netlist as it is, ports get no buffers of their own,
# and repair buffers the long wires once the guides are gone.
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(SCRIPT_DIR)/top_guides.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPT_DIR)/top_post_place.tcl
export DONT_BUFFER_PORTS = 1
export GPL_KEEP_OVERFLOW = 0
export POST_RESIZE_TCL = $(SCRIPT_DIR)/top_repair.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPT_DIR)/top_post_detail_place.tcl

# Clock tree
export HOLD_SLACK_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(SCRIPT_DIR)/top_fastroute.tcl
