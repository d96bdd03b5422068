# Zero-length skip ECO

BUILD_DIR ?= build

ECO_HOME := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_APPLY := $(abspath $(ECO_HOME)/apply.sh)
ECO_DIR = $(abspath $(BUILD_DIR))/eco
ECO_TREE_DIR = $(ECO_DIR)/tree

# The tree is made from the last commit. ECO_FROM=worktree takes the working
# tree instead, with its uncommitted changes and without ignored files.
ECO_FROM ?= head

.PHONY: eco-tree eco-walk-proof eco-synth-handler

# The tree's build folder holds links to the layouts and reports that its
# sign-off configurations read, so that sign-off records them as the
# tree's own inputs. Absolute links still reach them from the copy of the
# tree in which sign-off plants its faults.
ECO_TREE_LINKS = dtu_handler:$(abspath $(BUILD_DIR))/dtu_handler dtu_top:$(abspath $(BUILD_DIR))/dtu_top \
  eco_synth:$(ECO_DIR)/build eco_signoff:$(ECO_DIR)/signoff

eco-tree:
	@echo "== ECO tree in $(ECO_TREE_DIR)"
	$(ECO_APPLY) $(if $(filter worktree,$(ECO_FROM)),--worktree) $(ECO_TREE_DIR)
	mkdir -p $(ECO_TREE_DIR)/build $(ECO_DIR)/build $(ECO_DIR)/signoff
	$(foreach link,$(ECO_TREE_LINKS),ln -s $(lastword $(subst :, ,$(link))) $(ECO_TREE_DIR)/build/$(firstword $(subst :, ,$(link)));)

# The walk proof script must run from the root of the tree it checks.
eco-walk-proof: eco-tree
	@echo "== ECO walk: serial against restructured at the handler's ports"
	cd $(ECO_TREE_DIR) && tests/walk_proof/run.sh $(ECO_DIR)/walk_proof

eco-synth-handler: eco-tree
	@echo "== ECO dtu_handler: synthesis"
	$(MAKE) -C $(ECO_TREE_DIR) synth-handler BUILD_DIR=$(ECO_DIR)/build

# ECO on the routed handler
# The metal-only stage lays the patch onto the base's spare cells and
# changes only wires and vias. The all-layer stage, the fallback for a
# change that the spares cannot serve, takes on the synthesized ECO netlist
# with every base cell locked and places new cells. ECO_METHOD chooses
# which of the two gives the ECO revision.
ECO_METHOD ?= metal
ECO_DB_DIR = $(ECO_DIR)/dtu_handler_$(ECO_METHOD)
ECO_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_COUNT = python3 flow/checks/eco_count.py
ECO_ROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=10 MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M6 \
  FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl
ECO_SPARE_CELLS = $(foreach cell,INVx2 BUFx4 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 TIEHIx1 TIELOx1,$(cell)_ASAP7_75t_R)
ECO_PATCH_LIBS = $(foreach lib,INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120,\
  $(SS_DIR)/asap7sc7p5t_$(lib).lib)

.PHONY: eco-handler eco-handler-metal eco-handler-all-layer eco-count-bad
eco-handler: eco-handler-$(ECO_METHOD)
	@echo "== ECO dtu_handler: changed cells against the base"
	$(ECO_COUNT) $(HANDLER_RESULTS)/6_final.def $(ECO_DB_DIR)/6_final.def --list $(ECO_DB_DIR)/changes.tsv

eco-handler-metal: eco-synth-handler handler-abstract | libs
	@echo "== ECO dtu_handler: metal-only, on the base's spares"
	rm -rf $(ECO_DIR)/dtu_handler_metal
	ECO_BASE_RESULTS=$(HANDLER_RESULTS) ECO_SYNTH=$(ECO_DIR)/build/dtu_handler/synth/dtu_handler.v \
	  ECO_OUT_DIR=$(ECO_DIR)/dtu_handler_metal ECO_LIBS="$(call view_libs,SS)" ECO_LIBS_SS="$(call view_libs,SS)" \
	  ECO_SDC=$(HANDLER_VIEW_SDC) ECO_SETUP_TIME=40 ECO_SPARE_CELLS="$(ECO_SPARE_CELLS)" \
	  PATCH_SYNTH=$(PATCH_SYNTH) PATCH_LIBS="$(ECO_PATCH_LIBS)" NETLIST_UPDATE_TCL=$(NETLIST_UPDATE_TCL) \
	  RC_LEFS="$(HANDLER_LEFS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 OPENROAD_EXE=$(OPENROAD_EXE) \
	  PNR_THREADS=$(PNR_THREADS) $(ECO_ROUTE_SETTINGS) flow/scripts/eco_metal.sh
	cp $(HANDLER_RESULTS)/scan_chains.txt $(ECO_DIR)/dtu_handler_metal/scan_chains.txt

eco-handler-all-layer: eco-synth-handler handler-abstract
	@echo "== ECO dtu_handler: all layers, the routed base takes on the ECO netlist"
	rm -rf $(ECO_DIR)/dtu_handler_all-layer
	mkdir -p $(ECO_DIR)/dtu_handler_all-layer
	ECO_LIBS="$(call view_libs,SS)" ECO_BASE_ODB=$(HANDLER_RESULTS)/6_final.odb \
	  ECO_SYNTH=$(ECO_DIR)/build/dtu_handler/synth/dtu_handler.v ECO_SCAN_SCRIPT=flow/scripts/eco_scan_netlist.py \
	  ECO_NETLIST=$(ECO_DIR)/dtu_handler_all-layer/dtu_handler_scan.v ECO_OUT_DIR=$(ECO_DIR)/dtu_handler_all-layer \
	  ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R $(ECO_ROUTE_SETTINGS) FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(OPENROAD_EXE) -threads $(PNR_THREADS) -exit -no_splash -no_init flow/scripts/handler_eco.tcl \
	  > $(ECO_DIR)/dtu_handler_all-layer/eco.log 2>&1 || { tail -20 $(ECO_DIR)/dtu_handler_all-layer/eco.log; exit 1; }
	grep '^ECO:' $(ECO_DIR)/dtu_handler_all-layer/eco.log

# The placed base against the routed base moves nearly every cell
eco-count-bad: $(HANDLER_RESULTS)/3_place.def
	@echo "== ECO cell count on a bad input, which must fail"
	! $(ECO_COUNT) $(HANDLER_RESULTS)/3_place.def $(HANDLER_RESULTS)/6_final.def > $(ECO_DIR)/count_bad.log
	grep '^eco_count: FAIL' $(ECO_DIR)/count_bad.log
	@echo "== the count failed on the bad input, as it must"

# ECO netlist against the patched RTL, and a copy in which the first spare
# XNOR gate that the ECO uses is an XOR, which must differ. The checker has so
# far given no answer on it (exit 2), so the bad input fails as a miss.
# The metal-only ECO's netlist is the base's with the patch on its spares,
# so the checker takes the base synthesis's stages as hints beside the ECO
# synthesis's. With the ECO's alone it found no relation between the
# registers and gave no answer (exit 2).
ECO_HANDLER_RTL = $(addprefix $(ECO_TREE_DIR)/,$(HANDLER_RTL))
ECO_EQUIV_STAGES = $(ECO_DIR)/build/dtu_handler/synth/stages:$(HANDLER_SYNTH)/stages
ECO_EQUIV_BAD = $(ECO_DIR)/equiv-handler-bad
.PHONY: eco-handler-equiv eco-handler-equiv-bad
eco-handler-equiv: | libs
	@echo "== ECO dtu_handler: routed netlist against the patched RTL"
	$(call netlist_equiv,dtu_handler,$(ECO_DB_DIR)/6_final.odb,$(ECO_EQUIV_STAGES),\
	  $(ECO_DIR)/equiv-handler,$(SS_CELL_LIBS) $(SS_MACRO_LIBS),$(ECO_HANDLER_RTL))

eco-handler-equiv-bad: | libs
	@echo "== ECO dtu_handler: the netlist with a damaged new gate, which must differ"
	mkdir -p $(ECO_EQUIV_BAD)
	python3 flow/checks/netlist_fault.py --gate $(ECO_DB_DIR)/6_final.v \
	  $$(awk -F'\t' '$$1 == "connect" && $$2 ~ /_xnor2_/ { print $$2; exit }' $(ECO_DB_DIR)/plan.tsv) \
	  $(ECO_EQUIV_BAD)/dtu_handler.v
	status=0; $(call netlist_equiv,dtu_handler,$(ECO_EQUIV_BAD)/dtu_handler.v,$(ECO_EQUIV_STAGES),\
	  $(ECO_EQUIV_BAD)/work,$(SS_CELL_LIBS) $(SS_MACRO_LIBS),$(ECO_HANDLER_RTL)) || status=$$?; test $$status -eq 1
	@echo "== the damaged netlist differs from the patched RTL, as it must"

# Final report, GDS and views of the ECO revision
# The ECO database stands in for the fill stage's in a flow variant of its
# own, so the final report, the GDS merge and the views are made as on the
# base. The handler's abstract must keep the base's pins. The top's routed
# database is the base's as it stands; only the handler's views and GDS
# change, so its variant takes a copy of the base's final results and
# merges its GDS again with the ECO handler's.
HANDLER_ECO_RESULTS = $(BUILD_DIR)/dtu_handler/results/asap7/dtu_handler/eco
HANDLER_ECO_LOGS = $(BUILD_DIR)/dtu_handler/logs/asap7/dtu_handler/eco
TOP_ECO_RESULTS = $(BUILD_DIR)/dtu_top/results/asap7/dtu_top/eco
TOP_ECO_LOGS = $(BUILD_DIR)/dtu_top/logs/asap7/dtu_top/eco
eco_variant_dirs = $(foreach kind,results logs reports objects,$(BUILD_DIR)/$(1)/$(kind)/asap7/$(1)/eco)

.PHONY: eco-handler-final do-eco-handler-final eco-handler-abstract do-eco-handler-abstract
eco-handler-final: eco-handler
	$(MAKE) --no-print-directory do-eco-handler-final

do-eco-handler-final:
	@echo "== ECO dtu_handler: final report and GDS"
	rm -rf $(call eco_variant_dirs,dtu_handler)
	mkdir -p $(HANDLER_ECO_RESULTS) $(HANDLER_ECO_LOGS)
	cp $(ECO_DB_DIR)/6_final.odb $(HANDLER_ECO_RESULTS)/6_1_fill.odb
	cp $(HANDLER_RESULTS)/6_1_fill.sdc $(HANDLER_ECO_RESULTS)/6_1_fill.sdc
	cp $(HANDLER_RESULTS)/6_final.sdc $(HANDLER_ECO_RESULTS)/6_final.sdc
	cp $(ECO_DB_DIR)/scan_chains.txt $(HANDLER_ECO_RESULTS)/scan_chains.txt
	$(HANDLER_FLOW) FLOW_VARIANT=eco do-6_report do-gds

eco-handler-abstract: eco-handler-final
	$(MAKE) --no-print-directory do-eco-handler-abstract

do-eco-handler-abstract:
	@echo "== ECO dtu_handler: timing views and abstract"
	$(call write_views,dtu_handler,$(HANDLER_ECO_RESULTS),$(HANDLER_ECO_LOGS),$(HANDLER_VIEW_SDC),,$(HANDLER_LEFS))
	@echo "== ECO dtu_handler: the abstract against the base's"
	cmp $(HANDLER_RESULTS)/dtu_handler.lef $(HANDLER_ECO_RESULTS)/dtu_handler.lef
	@echo "== the ECO abstract equals the base's"

# The abstract comparison on a copy with one pin moved by 1 nm, which must fail
.PHONY: eco-abstract-bad
eco-abstract-bad:
	@echo "== ECO dtu_handler: abstract comparison with a moved pin, which must fail"
	mkdir -p $(ECO_DIR)/abstract_bad
	awk '!done && /^ *RECT / { $$2 = sprintf("%.3f", $$2 + 0.001); done = 1 } { print }' \
	  $(HANDLER_ECO_RESULTS)/dtu_handler.lef > $(ECO_DIR)/abstract_bad/dtu_handler.lef
	! cmp $(HANDLER_RESULTS)/dtu_handler.lef $(ECO_DIR)/abstract_bad/dtu_handler.lef
	@echo "== the comparison failed on the bad input, as it must"

.PHONY: eco-top-final do-eco-top-final eco-top-abstract do-eco-top-abstract
eco-top-final: eco-handler-abstract top-final
	$(MAKE) --no-print-directory do-eco-top-final

do-eco-top-final:
	@echo "== ECO dtu_top: the base's routed top with the ECO handler's GDS"
	rm -rf $(call eco_variant_dirs,dtu_top)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	cp $(foreach ext,odb def v sdc spef,$(TOP_RESULTS)/6_final.$(ext)) $(TOP_RESULTS)/scan_chains_top.txt $(TOP_ECO_RESULTS)/
	$(TOP_FLOW) FLOW_VARIANT=eco HANDLER_VIEW_DIR=$(abspath $(HANDLER_ECO_RESULTS)) do-gds

eco-top-abstract: eco-top-final
	$(MAKE) --no-print-directory do-eco-top-abstract

do-eco-top-abstract:
	@echo "== ECO dtu_top: timing views and abstract"
	$(call write_views,dtu_top,$(TOP_ECO_RESULTS),$(TOP_ECO_LOGS),$(TOP_VIEW_SDC),$(abspath $(HANDLER_ECO_RESULTS)),\
	  $(CELL_LEFS) $(HANDLER_ECO_RESULTS)/dtu_handler.lef)

# Sign-off of the ECO revision
# Each configuration is run from the ECO tree's root, which holds the
# patched RTL, bench and design description. The tree is made again with
# each make, so the reports go to the build folder beside it.
ECO_SIGNOFF_DIR = $(ECO_DIR)/signoff
.PHONY: signoff-handler-eco signoff-top-eco
signoff-handler-eco: eco-handler-abstract
	@echo "== ECO dtu_handler: sign-off"
	cd $(ECO_TREE_DIR) && $(SIGNOFF_FULL) signoff/dtu_handler_eco.toml --out $(ECO_SIGNOFF_DIR)/dtu_handler_eco

signoff-top-eco: signoff-handler-eco eco-top-abstract
	@echo "== ECO dtu_top: sign-off"
	cd $(ECO_TREE_DIR) && $(SIGNOFF_FULL) signoff/dtu_top_eco.toml --out $(ECO_SIGNOFF_DIR)/dtu_top_eco

# Own checks on the ECO revision
# The scan shift goes through the lengthened chain, and flat timing and the
# summed IR drop read the ECO sign-off runs' extraction and drop maps. They
# call the base's checks with the ECO's inputs, without the order of make
# signoff, which would hold them behind the base's sign-off again.
.PHONY: eco-handler-scan-shift eco-top-scan-shift eco-vt-share eco-flat-timing eco-ir-sum eco-own-checks
eco-handler-scan-shift:
	@echo "== ECO dtu_handler: scan shift simulation of the routed netlist"
	$(SCAN_SHIFT) --odb $(HANDLER_ECO_RESULTS)/6_final.odb --work $(ECO_DIR)/scan

eco-top-scan-shift:
	@echo "== ECO dtu_top: scan shift simulation with the ECO handlers"
	$(SCAN_SHIFT_TOP) --top-results $(TOP_ECO_RESULTS) --handler-results $(HANDLER_ECO_RESULTS) --work $(ECO_DIR)/scan_top

eco-vt-share:
	@echo "== ECO: SLVT share of each level"
	$(VT_SHARE) $(HANDLER_ECO_RESULTS)/6_final.def
	$(VT_SHARE) $(TOP_ECO_RESULTS)/6_final.def

eco-flat-timing:
	$(MAKE) --no-print-directory SIGNOFF_ORDER= flat-timing CHECKS_OUT=$(ECO_DIR)/checks \
	  FLAT_TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v FLAT_TOP_PARASITICS=$(ECO_SIGNOFF_DIR)/dtu_top_eco/parasitics \
	  FLAT_HANDLER_NETLIST=$(HANDLER_ECO_RESULTS)/6_final.v FLAT_HANDLER_PARASITICS=$(ECO_SIGNOFF_DIR)/dtu_handler_eco/parasitics

eco-ir-sum:
	$(MAKE) --no-print-directory SIGNOFF_ORDER= ir-sum IR_TOP_SIGNOFF=$(ECO_SIGNOFF_DIR)/dtu_top_eco IR_HANDLER_SIGNOFF=$(ECO_SIGNOFF_DIR)/dtu_handler_eco

eco-own-checks: eco-handler-scan-shift eco-top-scan-shift eco-vt-share eco-flat-timing eco-ir-sum

# Hand-off views of the ECO revision
.PHONY: handoff-handler-eco handoff-top-eco do-handoff-handler-eco do-handoff-top-eco
handoff-handler-eco: eco-handler-abstract
	$(MAKE) --no-print-directory do-handoff-handler-eco

do-handoff-handler-eco:
	$(call write_handoff,dtu_handler,eco,$(HANDLER_ECO_RESULTS),$(HANDLER_LEFS),$(call view_libs,SS))

handoff-top-eco: eco-top-abstract
	$(MAKE) --no-print-directory do-handoff-top-eco

do-handoff-top-eco:
	$(call write_handoff,dtu_top,eco,$(TOP_ECO_RESULTS),$(CELL_LEFS) $(HANDLER_ECO_RESULTS)/dtu_handler.lef,\
	  $(call view_libs,SS) $(HANDLER_ECO_RESULTS)/dtu_handler_slow.lib)
