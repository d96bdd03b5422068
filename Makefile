# Bouar-DTU build

SHELL := /bin/bash
BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_SOURCE := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk

# Sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
HANDLER_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/handler/*.sv))
TOP_RTL := $(HANDLER_RTL) $(sort $(wildcard rtl/top/*.sv))
HANDLER_SDC_FUNC := flow/constraints/dtu_handler.func.sdc
HANDLER_SDC_SYNTH := $(HANDLER_SDC_FUNC) flow/constraints/dtu_handler.walk.sdc
TOP_SDC_FUNC := flow/constraints/dtu_top.func.sdc
CONSTRAINTS := $(wildcard flow/constraints/*.sdc)

# Slow corner Liberty
# The cells come in LVT, RVT and SLVT. Synthesis mixes all three, and the
# macros are read last because the first library sets the units.
VT_FLAVOURS := LVT RVT SLVT
SS_DIR := $(BUILD_DIR)/lib/ss
SS_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(SS_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
  $(SS_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
  $(SS_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
  $(SS_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
  $(SS_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS := fakeram7_64x256 fakeram_256x128 fakeregfile_64x64
SS_MACRO_LIBS := $(foreach macro,$(MACROS),$(SS_DIR)/$(macro).lib)

$(SS_DIR)/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(SS_DIR)/%.lib: $(LIB_SOURCE)/%.lib
	@mkdir -p $(@D)
	cp $< $@

.PHONY: libs
libs: $(SS_CELL_LIBS) $(SS_MACRO_LIBS)

# Synthesis
HANDLER_SYNTH := $(BUILD_DIR)/dtu_handler/synth
TOP_SYNTH := $(BUILD_DIR)/dtu_top/synth

# The top takes the handler as a black box with the RTL's ports, whether or
# not the handler's layout has written its views, so that the top's netlist
# does not change with the handler's layout. Against the handler's slow
# view, synthesis of release 1.0's top gave another netlist and so another
# layout, which the build would then not repeat.
TOP_MACRO_LIBS =
TOP_BLACKBOXES = dtu_handler

$(HANDLER_SYNTH)/dtu_handler.v: $(HANDLER_RTL) $(HANDLER_SDC_SYNTH) tools/synth.tcl | libs
	@echo "== dtu_handler: synthesis"
	@mkdir -p $(@D)
	$(call synthesize,dtu_handler,$(@D),"$(HANDLER_SDC_SYNTH)",$(HANDLER_RTL),$(SS_CELL_LIBS),$(SS_MACRO_LIBS),) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

$(TOP_SYNTH)/dtu_top.v: $(TOP_RTL) $(TOP_SDC_FUNC) tools/synth.tcl $(TOP_MACRO_LIBS) | libs
	@echo "== dtu_top: synthesis$(if $(TOP_BLACKBOXES), with the handlers as black boxes)"
	@mkdir -p $(@D)
	$(call synthesize,dtu_top,$(@D),$(TOP_SDC_FUNC),$(TOP_RTL),$(SS_CELL_LIBS),$(TOP_MACRO_LIBS),$(TOP_BLACKBOXES)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

.PHONY: synth-handler synth-top synth
synth-handler: $(HANDLER_SYNTH)/dtu_handler.v
synth-top: $(TOP_SYNTH)/dtu_top.v
synth: synth-handler synth-top

# Sign-off
# Each partial run writes to a folder of its own, so runs never empty each
# other's results.
SIGNOFF := signoff run
# The four full runs take the release bars with RELEASE=1, and a core count
# with SIGNOFF_JOBS.
SIGNOFF_FULL = $(SIGNOFF) $(if $(RELEASE),--release) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

.PHONY: validate early early-handler early-top bench signoff-handler signoff-top signoff
validate:
	@echo "== validating sign-off configurations"
	signoff validate signoff/dtu_handler.toml
	signoff validate signoff/dtu_top.toml
	signoff validate signoff/dtu_handler_eco.toml
	signoff validate signoff/dtu_top_eco.toml

early: early-handler early-top

early-handler: $(HANDLER_SYNTH)/dtu_handler.v
	@echo "== dtu_handler: early sign-off on the synthesized netlist"
	$(SIGNOFF) signoff/dtu_handler.toml --early $< --out $(BUILD_DIR)/signoff-early/dtu_handler

early-top: $(TOP_SYNTH)/dtu_top.v
	@echo "== dtu_top: early sign-off on the synthesized netlist"
	$(SIGNOFF) signoff/dtu_top.toml --early $< --out $(BUILD_DIR)/signoff-early/dtu_top

bench:
	@echo "== design description and testbench on the RTL"
	$(SIGNOFF) signoff/dtu_top.toml --only lock,design,bench --out $(BUILD_DIR)/signoff-bench

# Each level is built to GDS and its views before its sign-off run, and the
# top is built on the handler's views. The handler's bench is the top's
# bench around the top's synthesized netlist, the top as it is built around
# the hardened handler.
signoff-handler: handler-abstract synth-top
	@echo "== dtu_handler: sign-off"
	$(SIGNOFF_FULL) signoff/dtu_handler.toml

signoff-top: signoff-handler top-final
	@echo "== dtu_top: sign-off"
	$(SIGNOFF_FULL) signoff/dtu_top.toml

# Both revisions of both levels, each signed off with the project's own
# checks, and the hand-off views. The ECO revision is built on the base's
# routed handler and top. Two jobs run at a time (SIGNOFF_PARALLEL), in the
# order that SIGNOFF_ORDER adds below.
SIGNOFF_PARALLEL ?= 2
.PHONY: signoff-base signoff-eco handoff
signoff:
	$(MAKE) -j$(SIGNOFF_PARALLEL) --no-print-directory SIGNOFF_ORDER=1 HANDLER_VIEW_DIR=$(abspath $(HANDLER_RESULTS)) \
	  signoff-base signoff-eco handoff

signoff-base: signoff-top top-abstract top-scan-shift top-scan-shift-fault top-vt-share handler-own-checks reset-x reset-x-fault flat-timing flat-timing-bad ir-sum ir-sum-bad \
  top-equiv top-equiv-bad walk-proof handler-routed-timing top-routed-timing correlation correlation-bad

signoff-eco: signoff-top-eco eco-own-checks eco-count-bad eco-abstract-bad eco-handler-equiv eco-bench eco-bench-base eco-walk-proof \
  masks masks-bad

handoff: handoff-handler handoff-top handoff-handler-eco handoff-top-eco handoff-sdc-bad

# Simulation of single bench runs: make sim TEST=ahb SEED=3
TEST ?= workload
SEED ?= 1
.PHONY: sim
sim:
	@echo "== simulation of +test=$(TEST) with seed $(SEED)"
	$(call simulate,dtu_tb,-f tb/bench.f,$(SEED),+test=$(TEST) +seed=$(SEED))

# Four-state reset check of dtu_top from an unknown start, and its trial on
# a patched copy of the RTL that must fail
RESET_X_FAULT := tests/faults/reset_x_free.patch
.PHONY: reset-x reset-x-fault
reset-x:
	@echo "== four-state reset simulation of dtu_top"
	RESET_X_SIM="$(RESET_X_SIM)" BUILD_DIR=$(BUILD_DIR) tests/reset_x/run.sh

reset-x-fault:
	@echo "== four-state reset simulation on $(RESET_X_FAULT)"
	RESET_X_SIM="$(RESET_X_SIM)" BUILD_DIR=$(BUILD_DIR) tests/reset_x/run.sh $(RESET_X_FAULT)

.PHONY: versions
versions:
	@$(tool_versions)

.PHONY: clean-synth
clean-synth:
	rm -rf $(HANDLER_SYNTH) $(TOP_SYNTH)

# Layout, floorplan to GDS
HANDLER_NETLIST := $(HANDLER_SYNTH)/dtu_handler.v
HANDLER_SDC := flow/constraints/dtu_handler.flow.sdc
TOP_NETLIST := $(TOP_SYNTH)/dtu_top.v
TOP_SDC := $(TOP_SDC_FUNC)
include flow/flow.mk
include flow/checks/checks.mk
include flow/checks/walk_forms.mk
include flow/checks/masks.mk
include eco/eco.mk
include eco/bench.mk
include tb/bench.mk

# Order of make signoff
# Each check waits for the layout or the sign-off run whose results it
# reads, and the top's layout for the handler's views, which make signoff
# names from the start, since they do not exist yet when make reads this
# file. The ECO top's sign-off waits for the base top's, because two top
# runs at once need more memory than the build machine has.
ifdef SIGNOFF_ORDER
top-final: handler-abstract
handler-scan-shift handler-scan-shift-fault handler-vt-share handler-vt-share-bad handler-routed-timing eco-count-bad: handler-final
top-scan-shift top-scan-shift-fault top-vt-share top-routed-timing: top-final handler-abstract
flat-timing flat-timing-bad ir-sum ir-sum-bad: signoff-top
correlation correlation-bad: signoff-top handler-routed-timing top-routed-timing
signoff-top-eco: signoff-top
eco-handler-scan-shift eco-handler-equiv: eco-handler-final
eco-top-scan-shift eco-vt-share: eco-top-final
eco-flat-timing eco-ir-sum: signoff-top-eco
eco-abstract-bad: eco-handler-abstract
masks-handler masks-bad: eco-handler-final
masks-top: eco-top-final
handoff-sdc-bad: handoff-handler
$(HANDLER_RESULTS)/3_place.odb: | handler-final
endif

# Walk step: serial form against the restructured one, at the walk unit
.PHONY: walk-equiv
walk-equiv:
	@echo "== walk: serial against restructured"
	$(call walk_equiv,$(BUILD_DIR)/walk_equiv)

# Walk step at the handler's ports: a handler with each form, side by side,
# by k-induction with the open prover, a cover run and a mutant that must fail
.PHONY: walk-proof
walk-proof:
	@echo "== walk: serial against restructured at the handler's ports"
	tests/walk_proof/run.sh $(BUILD_DIR)/walk_proof

# Placed-design check
# Every endpoint constrained, every constraint matching an object, macros
# legal and every supply pin connected. The bad constraints are made from
# the real ones, so the check is seen to fail on each rule it can.
PLACED_CHECK = openroad -exit -no_init -no_splash flow/checks/placed_check.tcl
HANDLER_PLACED_DEF = $(HANDLER_RESULTS)/3_place.def
CHECK_ENV = CHECK_LEVEL=dtu_handler CHECK_DEF=$(HANDLER_PLACED_DEF) CHECK_LEFS="$(HANDLER_LEFS)" \
  CHECK_LIBS="$(SS_CELL_LIBS) $(SS_MACRO_LIBS)"

.PHONY: handler-placed-check handler-placed-check-bad
handler-placed-check: $(HANDLER_PLACED_DEF) | libs
	@echo "== dtu_handler: placed-design check"
	$(CHECK_ENV) CHECK_SDC=$(HANDLER_SDC_FUNC) $(PLACED_CHECK)

handler-placed-check-bad: $(HANDLER_PLACED_DEF) | libs
	@echo "== dtu_handler: placed-design check on bad constraints, which must fail"
	@mkdir -p $(BUILD_DIR)/ci
	grep -v 'north_out$$' $(HANDLER_SDC_FUNC) > $(BUILD_DIR)/ci/no_output_delay.sdc
	{ cat $(HANDLER_SDC_FUNC); echo 'set_input_delay -clock clk 100 [get_ports no_such_port]'; } > $(BUILD_DIR)/ci/unmatched.sdc
	! $(CHECK_ENV) CHECK_SDC=$(BUILD_DIR)/ci/no_output_delay.sdc $(PLACED_CHECK) > $(BUILD_DIR)/ci/no_output_delay.log 2>&1
	grep '^FAIL endpoints' $(BUILD_DIR)/ci/no_output_delay.log
	! $(CHECK_ENV) CHECK_SDC=$(BUILD_DIR)/ci/unmatched.sdc $(PLACED_CHECK) > $(BUILD_DIR)/ci/unmatched.log 2>&1
	grep '^FAIL sdc' $(BUILD_DIR)/ci/unmatched.log
	@echo "== the check failed on both bad inputs, as it must"

# Placed netlist against the RTL
.PHONY: handler-equiv
handler-equiv: handler-place | libs
	@echo "== dtu_handler: placed netlist against the RTL"
	$(call netlist_equiv,dtu_handler,$(HANDLER_RESULTS)/3_place.odb,$(HANDLER_SYNTH)/stages,\
	  $(BUILD_DIR)/ci/equiv-handler,$(SS_CELL_LIBS) $(SS_MACRO_LIBS),$(HANDLER_RTL))

# Synthesized top against the RTL, with the handlers as boxes compared at
# their pins, and a damaged copy of the netlist, which must fail: the XOR
# before u_host_port.write_bytes[2], whose next state sign-off's own
# comparison leaves to random simulation, made an XNOR. The gate before
# bit 0 is an AOI21 since the host port's credit count changed, and has no
# kind to swap with. The damaged run is left to make signoff.
# On bit 0 the damage showed at the ports only after some 1,100 to 1,250
# frames of the checker's random runs. In a release run from a clean clone (Release
# run, in runs/), beside a sign-off run on twelve cores, the job with the
# default budget of 1,200 s ended after 13 minutes with no answer, where
# the same job found the difference in 3 to 5 minutes on a lighter
# machine (frames 1,200 and 1,104). With a budget of 3,600 s, beside a
# sign-off run, it ran 12.5 minutes against 5 for 1,200 s and found the
# difference at frame 1,248, so the checker gives its runs more time with
# a larger budget. The damaged run gets 3,600 s. Whether that holds under
# every load was not tried.
TOP_EQUIV_ENV = EQUIV_CLOCKS="clk hclk" EQUIV_BLACKBOXES=dtu_handler
TOP_EQUIV_BAD_WALL = 3600
TOP_EQUIV_BAD := $(BUILD_DIR)/ci/equiv-top-bad
.PHONY: top-equiv top-equiv-bad
top-equiv: $(TOP_SYNTH)/dtu_top.v | libs
	@echo "== dtu_top: synthesized netlist against the RTL"
	$(TOP_EQUIV_ENV) $(call netlist_equiv,dtu_top,$<,$(TOP_SYNTH)/stages,$(BUILD_DIR)/ci/equiv-top,$(SS_CELL_LIBS),$(TOP_RTL))

top-equiv-bad: $(TOP_SYNTH)/dtu_top.v | libs
	@echo "== dtu_top: a damaged netlist against the RTL, which must differ"
	@mkdir -p $(TOP_EQUIV_BAD)
	python3 flow/checks/netlist_fault.py $< 'u_host_port.write_bytes[2]' $(TOP_EQUIV_BAD)/dtu_top.v
	status=0; $(TOP_EQUIV_ENV) EQUIV_WALL=$(TOP_EQUIV_BAD_WALL) $(call netlist_equiv,dtu_top,$(TOP_EQUIV_BAD)/dtu_top.v,$(TOP_SYNTH)/stages,\
	  $(TOP_EQUIV_BAD)/work,$(SS_CELL_LIBS),$(TOP_RTL)) || status=$$?; test $$status -eq 1
	@echo "== the damaged netlist differs from the RTL, as it must"

# Early sign-off on the placed handler
.PHONY: early-handler-placed
early-handler-placed: $(HANDLER_PLACED_DEF)
	@echo "== dtu_handler: early sign-off on the placed layout"
	$(SIGNOFF) signoff/dtu_handler.toml --early $< --out $(BUILD_DIR)/signoff-early/dtu_handler-placed

# Continuous integration
# Function checks of both levels with coverage, which joined at the RTL
# freeze, the walk proof at the handler's ports, the handler through
# placement with its checks, equivalence of the placed handler and the
# synthesized top with the RTL, early sign-off of both levels and the
# floorplan checks.
.PHONY: ci ci-function
ci-function: synth-top
	@echo "== function checks of both levels"
	$(SIGNOFF) signoff/dtu_handler.toml --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/ci/function-handler
	$(SIGNOFF) signoff/dtu_top.toml --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/ci/function-top

ci: ci-function walk-proof handler-place handler-placed-check handler-placed-check-bad handler-equiv \
  top-equiv early-handler-placed early-top handler-check floorplan-check-bad reset-x reset-x-fault \
  eco-bench eco-bench-base eco-walk-proof bench-slots
	@echo "== CI passed"

# Scan shift of the routed handler, and its trials on damaged chains
SCAN_SHIFT = SCAN_SIM="$(call simulate,scan_shift_tb,,1,)" BUILD_DIR=$(BUILD_DIR) tests/scan_shift/run.sh
.PHONY: handler-scan-shift handler-scan-shift-fault
handler-scan-shift:
	@echo "== dtu_handler: scan shift simulation of the routed netlist"
	$(SCAN_SHIFT)

handler-scan-shift-fault:
	@echo "== dtu_handler: scan shift on damaged chains, which must fail"
	$(SCAN_SHIFT) --fault cut
	$(SCAN_SHIFT) --fault swap

# Scan shift of the routed top with its eight handlers, and its trials on
# damaged chains of the top and of single handler instances
SCAN_SHIFT_TOP = SCAN_SIM="$(call simulate,scan_shift_top_tb,,1,)" BUILD_DIR=$(BUILD_DIR) tests/scan_shift/run_top.sh
.PHONY: top-scan-shift top-scan-shift-fault
top-scan-shift:
	@echo "== dtu_top: scan shift simulation of the routed netlist"
	$(SCAN_SHIFT_TOP)

top-scan-shift-fault:
	@echo "== dtu_top: scan shift on damaged chains, which must fail"
	$(SCAN_SHIFT_TOP) --fault cut --chain 19
	$(SCAN_SHIFT_TOP) --fault swap --chain 17
	$(SCAN_SHIFT_TOP) --fault cut --chain 6
	$(SCAN_SHIFT_TOP) --fault swap --chain 13

# SLVT share of the routed handler, and its trial at a 0.1% limit, below the
# 0.91% that the signed-off layout has
VT_SHARE = python3 flow/checks/vt_share.py
.PHONY: handler-vt-share handler-vt-share-bad top-vt-share
handler-vt-share:
	@echo "== dtu_handler: SLVT share"
	$(VT_SHARE) $(HANDLER_RESULTS)/6_final.def

top-vt-share:
	@echo "== dtu_top: SLVT share"
	$(VT_SHARE) $(TOP_RESULTS)/6_final.def

handler-vt-share-bad:
	@echo "== dtu_handler: SLVT share at a 0.1% limit, which must fail"
	@mkdir -p $(BUILD_DIR)/ci
	! $(VT_SHARE) --limit 0.1 $(HANDLER_RESULTS)/6_final.def > $(BUILD_DIR)/ci/vt_share_bad.log
	grep '^vt_share: FAIL SLVT share' $(BUILD_DIR)/ci/vt_share_bad.log

# The handler's own checks on its routed layout
.PHONY: handler-own-checks
handler-own-checks: handler-scan-shift handler-scan-shift-fault handler-vt-share handler-vt-share-bad
