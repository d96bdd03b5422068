# Handler partition

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCRIPT_DIR := $(FLOW_DIR)/scripts

export DESIGN_NAME = dtu_handler
export DESIGN_NICKNAME = dtu_handler
export PLATFORM = asap7

# Netlist and constraints
# The layout's constraints read the functional ones from the folder below.
export SYNTH_NETLIST_FILES = $(HANDLER_NETLIST)
export SDC_FILE = $(HANDLER_SDC)
export DTU_SDC_FILE = $(HANDLER_SDC)
export DTU_CONSTRAINTS_DIR = $(FLOW_DIR)/constraints

# Libraries
# The first threshold voltage named gives the flops, clock buffers and taps.
export ASAP7_USE_VT = LVT RVT SLVT
MACRO_NAMES = fakeram7_64x256 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SCRIPT_DIR)/wire_rc.tcl
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The core is sized in the pre-floorplan hook so that cells after the scan
# swap, taps and macros fill CORE_UTILIZATION percent of it.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.733
export CORE_MARGIN = 2
export MACRO_EDGE_GAP = 14
export MACRO_PLACE_HALO = 2 2
export PRE_FLOORPLAN_TCL = $(SCRIPT_DIR)/size_core.tcl
export POST_FLOORPLAN_TCL = $(SCRIPT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPT_DIR)/handler_macros.tcl
export PDN_TCL = $(SCRIPT_DIR)/handler_pdn.tcl

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PRE_IO_PLACEMENT_TCL = $(SCRIPT_DIR)/handler_pins.tcl

# Placement
export PLACE_DENSITY = 0.58
export ECO_AREA_DENSITY = 0.35
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPT_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(SCRIPT_DIR)/eco_area.tcl
export POST_GLOBAL_PLACE_TCL = $(SCRIPT_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPT_DIR)/place_repair.tcl

# Spare cells, as the specification's Spare cells section plans them
# About 2% of the synthesized cells in clusters of 21 on a 33 um grid, with
# clusters of their own over the walk engine, the write split and the
# request path.
export SPARE_KIT = INVx2:2 BUFx4:2 NAND2x1:3 NOR2x1:3 AOI21x1:2 OAI21x1:2 \
  AOI22x1:1 OAI22x1:1 XOR2x1:1 XNOR2x1:1 SDFHx1:1 TIEHIx1:1
export SPARE_VT = R
export SPARE_CLOCK = clk
export SPARE_PITCH = 33
export SPARE_DENSE = u_walk:3 u_split:1 u_req:2
export SCAN_CHAINS = 2

# Clock tree
# The options bound the tree's skew, and they are the router's own.
export CTS_ARGS = $(HANDLER_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SCRIPT_DIR)/cts_detach_macros.tcl
export POST_CTS_TCL = $(SCRIPT_DIR)/cts_attach_macros.tcl
export SRAM_CLOCK_REACH = 60
export SRAM_CLOCK_SETUP_KEEP = 60
export HOLD_SLACK_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
