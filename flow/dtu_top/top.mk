# Top-only targets

# Interim handler views
# Until the handler flow writes its own abstract and slow view, the top
# reads views made here from the placed handler. The choice is the same as
# in the top's flow settings.
TOP_PD = $(BUILD_DIR)/top_pd
TOP_VIEW_LIBS = $(call view_libs,SS)
HANDLER_VIEWS = $(wildcard $(HANDLER_RESULTS)/dtu_handler.lef $(HANDLER_RESULTS)/dtu_handler_slow.lib)
HANDLER_VIEW_DIR ?= $(if $(word 2,$(HANDLER_VIEWS)),$(HANDLER_RESULTS),$(TOP_PD))
TOP_HANDLER_LEF = $(HANDLER_VIEW_DIR)/dtu_handler.lef
TOP_LEFS = $(CELL_LEFS) $(TOP_HANDLER_LEF)

.PHONY: top-handler-view
top-handler-view:
	@echo "== dtu_handler: interim abstract and slow view for the top"
	mkdir -p $(TOP_PD)
	cp $(HANDLER_RESULTS)/3_place.odb $(TOP_PD)/handler_3_place.odb
	VIEW_ODB=$(TOP_PD)/handler_3_place.odb VIEW_SDC=$(HANDLER_VIEW_SDC) VIEW_DIR=$(TOP_PD) VIEW_CORNER=slow \
	  VIEW_LIBS="$(TOP_VIEW_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD_EXE) -threads 4 -exit -no_splash -no_init $(REPO_DIR)/flow/scripts/top_handler_view.tcl \
	  > $(TOP_PD)/handler_view.log 2>&1 || { tail -20 $(TOP_PD)/handler_view.log; exit 1; }
	grep "^worst slack\|^Handler views" $(TOP_PD)/handler_view.log

# Timing of a placed top at the slow corner: make top-timing TIMING_STAGE=3_place
TIMING_STAGE ?= 3_place
TOP_TIMING_LIBS = $(call view_libs,SS) $(TOP_HANDLER_LIB)
TOP_HANDLER_LIB = $(patsubst %.lef,%_slow.lib,$(TOP_HANDLER_LEF))
.PHONY: top-timing
top-timing:
	@echo "== dtu_top: slow corner timing of $(TIMING_STAGE)"
	mkdir -p $(TOP_PD)
	TIMING_LIBS="$(TOP_TIMING_LIBS)" TIMING_ODB=$(TOP_RESULTS)/$(TIMING_STAGE).odb \
	  TIMING_SDC=$(TOP_RESULTS)/$(TIMING_STAGE).sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD_EXE) -threads $(PNR_THREADS) -exit -no_splash -no_init $(REPO_DIR)/flow/scripts/top_timing.tcl \
	  > $(TOP_PD)/timing_$(TIMING_STAGE).txt 2>&1 || { tail -20 $(TOP_PD)/timing_$(TIMING_STAGE).txt; exit 1; }
	grep "^worst slack\|^tns\|^Design area\|^Instances" $(TOP_PD)/timing_$(TIMING_STAGE).txt

# The bad top in tests/cases must fail the top's rules
.PHONY: top-check-bad
top-check-bad:
	@echo "== floorplan check of a bad top, which must fail"
	mkdir -p $(TOP_PD)
	! CHECK_LEVEL=dtu_top CHECK_DEF=$(REPO_DIR)/tests/cases/top_bad_floorplan.def \
	  CHECK_CONFIG=$(REPO_DIR)/flow/dtu_top/config.mk CHECK_LEFS="$(TOP_LEFS)" \
	  $(FLOORPLAN_CHECK) > $(TOP_PD)/floorplan_check_bad.log 2>&1
	grep -E '^(PASS|FAIL|NOTE)' $(TOP_PD)/floorplan_check_bad.log
	grep -q '^Floorplan check: .* [1-9][0-9]* failed' $(TOP_PD)/floorplan_check_bad.log
	@echo "== the check failed on its rules, as it must"

# Placement picture of the top with its cell density
TOP_PICTURE_WIDTH ?= 800
.PHONY: top-density-picture
top-density-picture: $(TOP_RESULTS)/$(PICTURE_STAGE).def
	@echo "== dtu_top: density picture of $(PICTURE_STAGE)"
	mkdir -p $(REPO_DIR)/runs
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_WIDTH=$(TOP_PICTURE_WIDTH) \
	  LAYOUT_PNG=$(REPO_DIR)/runs/dtu_top_$(PICTURE_STAGE).png \
	  openroad -exit -no_init -no_splash $(REPO_DIR)/flow/scripts/top_picture.tcl

# Trial global route of the placed top, to judge congestion
ROUTE_STAGE ?= 3_place
.PHONY: top-global-route
top-global-route:
	@echo "== dtu_top: trial global route of $(ROUTE_STAGE)"
	mkdir -p $(TOP_PD)
	TIMING_LIBS="$(TOP_TIMING_LIBS)" TIMING_ODB=$(TOP_RESULTS)/$(ROUTE_STAGE).odb \
	  TIMING_SDC=$(TOP_RESULTS)/$(ROUTE_STAGE).sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  FASTROUTE_TCL=$(REPO_DIR)/flow/scripts/top_fastroute.tcl MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 \
	  MAX_ROUTING_LAYER=M7 ROUTE_REPORT=$(TOP_PD)/congestion_$(ROUTE_STAGE).rpt \
	  ROUTE_GUIDES=$(TOP_PD)/route_$(ROUTE_STAGE).guide ROUTE_DEF=$(TOP_PD)/route_$(ROUTE_STAGE).def \
	  $(OPENROAD_EXE) -threads $(PNR_THREADS) -exit -no_splash -no_init $(REPO_DIR)/flow/scripts/top_global_route.tcl \
	  > $(TOP_PD)/route_$(ROUTE_STAGE).log 2>&1 || { tail -20 $(TOP_PD)/route_$(ROUTE_STAGE).log; exit 1; }
	grep -i "overflow\|^worst slack\|^tns" $(TOP_PD)/route_$(ROUTE_STAGE).log | tail -12

# Congestion map of the trial global route
.PHONY: top-congestion-map
top-congestion-map: $(TOP_RESULTS)/$(ROUTE_STAGE).def
	@echo "== dtu_top: congestion map of $(ROUTE_STAGE)"
	python3 $(REPO_DIR)/flow/scripts/top_congestion_map.py $(TOP_PD)/congestion_$(ROUTE_STAGE).rpt $< \
	  $(TOP_HANDLER_LEF) $(REPO_DIR)/runs/dtu_top_$(ROUTE_STAGE)_congestion.png
