# Physical flow

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(REPO_DIR)/tools/place_route.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(REPO_DIR)/build
PNR_THREADS ?= 8

HANDLER_NETLIST ?= $(BUILD_DIR)/dtu_handler/synth/dtu_handler.v
HANDLER_SDC ?= $(REPO_DIR)/flow/constraints/dtu_handler.func.sdc
TOP_NETLIST ?= $(BUILD_DIR)/dtu_top/synth/dtu_top.v
TOP_SDC ?= $(REPO_DIR)/flow/constraints/dtu_top.func.sdc

# The platform sets its own list, so this one goes on the command line.
# Plain flops must map to DFFHQN, which has a scan twin, and SDFH stays free
# for resizing after the swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

FLOW_STAGES = floorplan place cts route final
flow_target_floorplan = floorplan
flow_target_place = place
flow_target_cts = cts
flow_target_route = route
flow_target_final = finish

# Per level: import the netlist and constraints, then run a stage.
# The flow runs one job at a time, also under a parallel make, because its
# floorplan stage lacks a prerequisite that parallel jobs need.
# A new netlist or SDC clears the level's later results, because the flow
# is told (-o) never to rebuild its own synthesis outputs. It clears the
# GDS merge's technology file too, whose LEF paths count from the results
# folder: kept from a build in another folder, it lost the handler's LEF,
# and the merge placed the mirrored handlers by an empty outline.
define flow_level
$(1)_RESULTS = $(BUILD_DIR)/$(2)/results/asap7/$(2)/base
$(1)_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPO_DIR)/flow/$(2)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(2) \
  FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(PNR_THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(1)_NETLIST=$(abspath $($(1)_NETLIST)) \
  $(1)_SDC=$(abspath $($(1)_SDC)) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

$$($(1)_RESULTS)/1_2_yosys.v: $($(1)_NETLIST)
	@echo "== $(2): importing netlist $$<"
	mkdir -p $$(@D)
	rm -f $$(@D)/1_synth.* $$(@D)/[2-6]_* $(BUILD_DIR)/$(2)/objects/asap7/$(2)/base/klayout*
	cp $$< $$@

$$($(1)_RESULTS)/1_2_yosys.sdc: $($(1)_SDC) $(filter-out %.shift.sdc,$(wildcard $(REPO_DIR)/flow/constraints/$(2).*.sdc))
	@echo "== $(2): importing constraints $$<"
	mkdir -p $$(@D)
	rm -f $$(@D)/1_synth.* $$(@D)/[2-6]_* $(BUILD_DIR)/$(2)/objects/asap7/$(2)/base/klayout*
	cp $$< $$@

.PHONY: $(foreach stage,$(FLOW_STAGES),$(3)-$(stage))
$(foreach stage,$(FLOW_STAGES),$(3)-$(stage)): $(3)-%: $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc
	@echo "== $(2): $$* stage"
	$$($(1)_FLOW) $$(flow_target_$$*)

.PHONY: $(3)-clean
$(3)-clean:
	rm -rf $(BUILD_DIR)/$(2)/results $(BUILD_DIR)/$(2)/logs $(BUILD_DIR)/$(2)/reports $(BUILD_DIR)/$(2)/objects
endef

$(eval $(call flow_level,HANDLER,dtu_handler,handler))
$(eval $(call flow_level,TOP,dtu_top,top))

# Handler views for the top
# Each corner's Liberty view is written in a session of its own, from the
# functional constraints without their port drivers. The slow session also
# writes the abstract LEF.
VIEW_CORNERS = slow typical fast
view_tag_slow = SS
view_tag_typical = TT
view_tag_fast = FF
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
view_libs = $(foreach vt,LVT RVT SLVT,\
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeregfile_64x64,$(PLATFORM_LIB_DIR)/$(macro).lib)
HANDLER_VIEW_SDC = $(REPO_DIR)/flow/constraints/dtu_handler.func.sdc
HANDLER_LOGS = $(BUILD_DIR)/dtu_handler/logs/asap7/dtu_handler/base

# Views of a routed level, one session a corner: $(1) design, $(2) results,
# $(3) logs, $(4) constraints, $(5) the folder of the handler's views that a
# top reads, empty for the handler, and $(6) the LEF files.
# The views are timed on the routed level extracted in sign-off's setting,
# which the hand-off copies as its parasitics, so a parent's sign-off reads
# the same delays as the level's own.
VIEW_SPEF_NAME = 6_final_signoff.spef

# $(call extract_signoff_rc,LEFS,DEF,SPEF,LOG): the open extractor with the
# kit's rules and via resistance, on one thread
define extract_signoff_rc
	RC_LEFS="$(1)" RC_DEF=$(2) RC_SPEF=$(3) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -exit -no_splash -no_init -threads 1 $(REPO_DIR)/flow/scripts/extract_rc.tcl \
	  > $(4) 2>&1 || { tail -5 $(4); exit 1; }
endef
define write_views
	@echo "== $(1): extraction in sign-off's setting"
	$(call extract_signoff_rc,$(6),$(2)/6_final.def,$(2)/$(VIEW_SPEF_NAME),$(3)/7_extract.log)
	@$(foreach corner,$(VIEW_CORNERS),\
	  echo "== $(1): $(corner) corner view" && \
	  VIEW_DESIGN=$(1) VIEW_CORNER=$(corner) VIEW_RESULTS=$(abspath $(2)) \
	  VIEW_SPEF=$(abspath $(2)/$(VIEW_SPEF_NAME)) \
	  VIEW_LIBS="$(call view_libs,$(view_tag_$(corner)))$(if $(5), $(5)/dtu_handler_$(corner).lib)" \
	  VIEW_SDC=$(4) \
	  $(OPENROAD_EXE) -exit -no_splash -no_init $(REPO_DIR)/flow/scripts/timing_view.tcl \
	  > $(3)/7_view_$(corner).log 2>&1 \
	  || { tail -20 $(3)/7_view_$(corner).log; exit 1; };)
	@grep -h "^Timing view: wrote\|^Timing view: .* reaches\|^worst slack" $(foreach corner,$(VIEW_CORNERS),$(3)/7_view_$(corner).log)
endef

.PHONY: handler-abstract
handler-abstract: handler-final
	@echo "== dtu_handler: timing views and abstract"
	$(call write_views,dtu_handler,$(HANDLER_RESULTS),$(HANDLER_LOGS),$(HANDLER_VIEW_SDC),,$(HANDLER_LEFS))

# Top views for the chip
# The same per-corner sessions as the handler's, with the handler's view of
# that corner among the libraries.
TOP_VIEW_SDC = $(REPO_DIR)/flow/constraints/dtu_top.func.sdc
TOP_LOGS = $(BUILD_DIR)/dtu_top/logs/asap7/dtu_top/base

.PHONY: top-abstract
top-abstract: top-final
	@echo "== dtu_top: timing views and abstract"
	$(call write_views,dtu_top,$(TOP_RESULTS),$(TOP_LOGS),$(TOP_VIEW_SDC),$(HANDLER_VIEW_DIR),$(TOP_LEFS))

# Exchange files
# The router's databases are read back by the open tools as DEF only.
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDLER_LEFS = $(CELL_LEFS) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeregfile_64x64,$(PLATFORM_LEF_DIR)/$(macro).lef)
TOP_LEFS = $(CELL_LEFS) $(HANDLER_RESULTS)/dtu_handler.lef

%.def: %.odb
	@echo "== writing $@"
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(OPENROAD_EXE) -exit -no_splash -no_init $(REPO_DIR)/flow/scripts/export_def.tcl

# Layout picture of a level at a stage
# The picture is rewritten with a palette of 16 colours to keep it small.
PICTURE_STAGE ?= 3_place
.PHONY: handler-picture top-picture
handler-picture: $(HANDLER_RESULTS)/$(PICTURE_STAGE).def
top-picture: $(TOP_RESULTS)/$(PICTURE_STAGE).def
handler-picture top-picture: %-picture:
	@echo "== $*: picture of $(PICTURE_STAGE)"
	mkdir -p $(REPO_DIR)/runs
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_LEFS="$($(call upper,$*)_LEFS)" \
	  LAYOUT_PNG=$(REPO_DIR)/runs/$(LEVEL_NAME_$*)_$(PICTURE_STAGE).png \
	  openroad -exit -no_init -no_splash $(REPO_DIR)/flow/scripts/layout_picture.tcl
	python3 $(REPO_DIR)/flow/scripts/png_palette.py $(REPO_DIR)/runs/$(LEVEL_NAME_$*)_$(PICTURE_STAGE).png 16

# Spare inventory and picture of a routed level
# The handler's picture marks in red the spares that the metal-only ECO uses.
SPARE_PLAN_handler = $(wildcard $(BUILD_DIR)/eco/dtu_handler_metal/plan.tsv)
.PHONY: handler-spares top-spares
handler-spares top-spares: %-spares:
	@echo "== $(LEVEL_NAME_$*): spare inventory and picture"
	SPARE_ODB=$($(call upper,$*)_RESULTS)/6_final.odb SPARE_REPORT=$(REPO_DIR)/runs/$(LEVEL_NAME_$*)_spares.txt \
	  $(OPENROAD_EXE) -exit -no_splash -no_init $(REPO_DIR)/flow/scripts/spare_report.tcl
	python3 $(REPO_DIR)/flow/scripts/spare_map_png.py $($(call upper,$*)_RESULTS)/6_final.def \
	  $(REPO_DIR)/runs/$(LEVEL_NAME_$*)_spares.png $(SPARE_PLAN_$*)

upper = $(if $(filter handler,$(1)),HANDLER,TOP)
LEVEL_NAME_handler = dtu_handler
LEVEL_NAME_top = dtu_top

# Floorplan check
# It reads a placed level as DEF with the level's settings. The bad handler
# in tests/cases must make it fail.
CHECK_STAGE ?= 3_place
FLOORPLAN_CHECK = openroad -exit -no_init -no_splash $(REPO_DIR)/flow/checks/floorplan_check.tcl
.PHONY: handler-check top-check floorplan-check-bad
handler-check: $(HANDLER_RESULTS)/$(CHECK_STAGE).def
top-check: $(TOP_RESULTS)/$(CHECK_STAGE).def
handler-check top-check: %-check:
	@echo "== $(LEVEL_NAME_$*): floorplan check of $(CHECK_STAGE)"
	CHECK_LEVEL=$(LEVEL_NAME_$*) CHECK_DEF=$< CHECK_CONFIG=$(REPO_DIR)/flow/$(LEVEL_NAME_$*)/config.mk \
	  CHECK_LEFS="$($(call upper,$*)_LEFS)" $(FLOORPLAN_CHECK)

floorplan-check-bad:
	@echo "== floorplan check of a bad handler, which must fail"
	mkdir -p $(BUILD_DIR)/pd
	! CHECK_LEVEL=dtu_handler CHECK_DEF=$(REPO_DIR)/tests/cases/handler_bad_floorplan.def \
	  CHECK_CONFIG=$(REPO_DIR)/flow/dtu_handler/config.mk CHECK_LEFS="$(HANDLER_LEFS)" \
	  $(FLOORPLAN_CHECK) > $(BUILD_DIR)/pd/floorplan_check_bad.log 2>&1
	grep -E '^(PASS|FAIL|NOTE)' $(BUILD_DIR)/pd/floorplan_check_bad.log
	grep -q '^Floorplan check: .* [1-9][0-9]* failed' $(BUILD_DIR)/pd/floorplan_check_bad.log
	@echo "== the check failed on its rules, as it must"

include $(REPO_DIR)/flow/dtu_top/top.mk

# Hand-off views
# Each level of each revision gets its GDS, abstract, Liberty views at the
# three corners, final netlist, extracted parasitics for each corner and a
# standalone SDC for each mode, with a list of checksums. The kit has one
# set of RC rules, so the three SPEF files hold one extraction. The SDC
# files are the modes' constraints as the timer applies them on the routed
# level at the slow corner, with the port budgets' reference pins and
# delays written out.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF

# $(call write_handoff,DESIGN,REVISION,RESULTS,LEFS,SLOW_LIBS), after the
# level's views, whose extraction it delivers
define write_handoff
	@echo "== $(1), $(2) revision: hand-off views"
	rm -rf $(HANDOFF_DIR)/$(2)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(2)/$(1)/logs
	cp $(3)/6_final.gds $(HANDOFF_DIR)/$(2)/$(1)/$(1).gds
	cp $(3)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(3)/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(2)/$(1)/
	cp $(3)/6_final.v $(HANDOFF_DIR)/$(2)/$(1)/$(1).v
	cp $(3)/$(VIEW_SPEF_NAME) $(HANDOFF_DIR)/$(2)/$(1)/$(1)_SS.spef
	$(foreach corner,$(filter-out SS,$(HANDOFF_CORNERS)),\
	  cp $(HANDOFF_DIR)/$(2)/$(1)/$(1)_SS.spef $(HANDOFF_DIR)/$(2)/$(1)/$(1)_$(corner).spef;)
	$(foreach mode,$(HANDOFF_MODES),\
	  SDC_LIBS="$(5)" SDC_ODB=$(3)/6_final.odb SDC_SPEF=$(HANDOFF_DIR)/$(2)/$(1)/$(1)_SS.spef \
	  SDC_MODE=$(REPO_DIR)/flow/constraints/$(1).$(mode).sdc SDC_OUT=$(HANDOFF_DIR)/$(2)/$(1)/$(1).$(mode).sdc \
	  $(OPENROAD_EXE) -exit -no_splash -no_init $(REPO_DIR)/flow/scripts/standalone_sdc.tcl \
	  > $(HANDOFF_DIR)/$(2)/$(1)/logs/sdc_$(mode).log 2>&1 || { tail -5 $(HANDOFF_DIR)/$(2)/$(1)/logs/sdc_$(mode).log; exit 1; };)
	@echo "== $(1), $(2) revision: each SDC read back alone gives the same slacks"
	$(foreach mode,$(HANDOFF_MODES),\
	  SDC_LIBS="$(5)" SDC_ODB=$(3)/6_final.odb SDC_SPEF=$(HANDOFF_DIR)/$(2)/$(1)/$(1)_SS.spef \
	  SDC_WRITTEN=$(HANDOFF_DIR)/$(2)/$(1)/$(1).$(mode).sdc \
	  $(OPENROAD_EXE) -exit -no_splash -no_init $(REPO_DIR)/flow/scripts/standalone_sdc.tcl \
	  > $(HANDOFF_DIR)/$(2)/$(1)/logs/sdc_$(mode)_alone.log 2>&1 || { tail -5 $(HANDOFF_DIR)/$(2)/$(1)/logs/sdc_$(mode)_alone.log; exit 1; }; \
	  diff <(grep '^worst slack\|^tns' $(HANDOFF_DIR)/$(2)/$(1)/logs/sdc_$(mode).log) \
	    <(grep '^worst slack\|^tns' $(HANDOFF_DIR)/$(2)/$(1)/logs/sdc_$(mode)_alone.log) && \
	  grep -c '^worst slack\|^tns' $(HANDOFF_DIR)/$(2)/$(1)/logs/sdc_$(mode)_alone.log | grep -qx 3 && \
	  sed 's/^/$(mode): /' <(grep '^worst slack\|^tns' $(HANDOFF_DIR)/$(2)/$(1)/logs/sdc_$(mode)_alone.log);)
	! grep -nE '^ *source |\$$[a-z{]' $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(2)/$(1)/$(1).$(mode).sdc)
	cd $(HANDOFF_DIR)/$(2)/$(1) && sha256sum $(1).* $(1)_* > SHA256SUMS
	@cat $(HANDOFF_DIR)/$(2)/$(1)/SHA256SUMS
endef

.PHONY: handoff-handler handoff-top do-handoff-handler do-handoff-top
handoff-handler: handler-abstract
	$(MAKE) --no-print-directory do-handoff-handler

do-handoff-handler:
	$(call write_handoff,dtu_handler,base,$(HANDLER_RESULTS),$(HANDLER_LEFS),$(call view_libs,SS))

handoff-top: top-abstract
	$(MAKE) --no-print-directory do-handoff-top

do-handoff-top:
	$(call write_handoff,dtu_top,base,$(TOP_RESULTS),$(TOP_LEFS),$(call view_libs,SS) $(HANDLER_VIEW_DIR)/dtu_handler_slow.lib)

# A written SDC whose clock is tightened to 1 ns must not give the slacks of
# the constraints it came from
HANDOFF_BAD_DIR = $(HANDOFF_DIR)/bad
.PHONY: handoff-sdc-bad
handoff-sdc-bad:
	@echo "== standalone SDC with a tighter clock, which must give other slacks"
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)
	sed -E 's/^(create_clock -name clk -period )1250\.0000 /\11000.0000 /' \
	  $(HANDOFF_DIR)/base/dtu_handler/dtu_handler.func.sdc > $(HANDOFF_BAD_DIR)/dtu_handler.func.sdc
	grep -q '^create_clock -name clk -period 1000.0000 ' $(HANDOFF_BAD_DIR)/dtu_handler.func.sdc
	SDC_LIBS="$(call view_libs,SS)" SDC_ODB=$(HANDLER_RESULTS)/6_final.odb \
	  SDC_SPEF=$(HANDOFF_DIR)/base/dtu_handler/dtu_handler_SS.spef SDC_WRITTEN=$(HANDOFF_BAD_DIR)/dtu_handler.func.sdc \
	  $(OPENROAD_EXE) -exit -no_splash -no_init $(REPO_DIR)/flow/scripts/standalone_sdc.tcl \
	  > $(HANDOFF_BAD_DIR)/sdc_func_alone.log 2>&1
	! diff <(grep '^worst slack\|^tns' $(HANDOFF_DIR)/base/dtu_handler/logs/sdc_func.log) \
	  <(grep '^worst slack\|^tns' $(HANDOFF_BAD_DIR)/sdc_func_alone.log)
	@echo "== the read-back comparison failed on the bad input, as it must"
