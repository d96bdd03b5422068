# Checks across both levels

CHECKS_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= build
CHECKS_OUT = $(BUILD_DIR)/checks
CHECK_THREADS ?= 4

# Flat timing
# Both levels' parasitics come from the sign-off command's extraction, one
# SPEF for each corner.
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/dtu_top/results/asap7/dtu_top/base/6_final.v
FLAT_TOP_PARASITICS ?= $(BUILD_DIR)/signoff/dtu_top/parasitics
FLAT_HANDLER_NETLIST ?= $(BUILD_DIR)/dtu_handler/results/asap7/dtu_handler/base/6_final.v
FLAT_HANDLER_PARASITICS ?= $(BUILD_DIR)/signoff/dtu_handler/parasitics
FLAT_MODES = func shift
FLAT_CORNERS = SS TT FF
FLAT_DIR = $(CHECKS_OUT)/flat_timing
FLAT_SCRIPT = $(CHECKS_REPO)/flow/checks/flat_timing.tcl
FLAT_SUMMARY = python3 $(CHECKS_REPO)/flow/checks/flat_timing_summary.py

# One session: $(call flat_session,MODE,CORNER,OUT,SDC,TOP_SPEF,HANDLER_SPEF)
flat_session = CHECK_MODE=$(strip $(1)) CHECK_CORNER=$(strip $(2)) CHECK_OUT=$(strip $(3)) \
  CHECK_SDC=$(strip $(4)) CHECK_TOP_SPEF=$(strip $(5)) CHECK_HANDLER_SPEF=$(strip $(6)) \
  CHECK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CHECK_HANDLER_NETLIST=$(FLAT_HANDLER_NETLIST) \
  CHECK_LIBS="$(call view_libs,$(strip $(2)))" \
  $(OPENROAD_EXE) -threads $(CHECK_THREADS) -exit -no_splash -no_init $(FLAT_SCRIPT)

# Every session runs, whatever the others found, and the verdict comes after.
.PHONY: flat-timing flat-timing-bad
flat-timing:
	@echo "== flat timing of dtu_top with its handlers"
	@rm -rf $(FLAT_DIR)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  echo "== flat timing: $(mode) at $(corner)"; \
	  mkdir -p $(FLAT_DIR)/$(mode)_$(corner); \
	  $(call flat_session,$(mode),$(corner),$(FLAT_DIR)/$(mode)_$(corner),\
	    $(CHECKS_REPO)/flow/constraints/dtu_top.$(mode).sdc,$(FLAT_TOP_PARASITICS)/$(corner).spef,$(FLAT_HANDLER_PARASITICS)/$(corner).spef) \
	    > $(FLAT_DIR)/$(mode)_$(corner)/session.log 2>&1; \
	  grep -E '^(PASS|FAIL|NOTE|Flat timing)' $(FLAT_DIR)/$(mode)_$(corner)/session.log \
	    || tail -5 $(FLAT_DIR)/$(mode)_$(corner)/session.log;))
	$(FLAT_SUMMARY) $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

# Three bad inputs, one session each: a core clock far tighter than the
# specification's, a handler SPEF cut after its first net, and a missing top
# SPEF. Each must fail on its own rule, and the verdict must fail on a
# session that never ran.
FLAT_BAD_DIR = $(CHECKS_OUT)/flat_timing_bad
FLAT_BAD_PERIOD = 625
flat-timing-bad:
	@echo "== flat timing on bad inputs, which must fail"
	rm -rf $(FLAT_BAD_DIR)
	mkdir -p $(FLAT_BAD_DIR)
	sed -E 's/^(create_clock -name clk -period )[0-9.]+ /\1$(FLAT_BAD_PERIOD) /' \
	  $(CHECKS_REPO)/flow/constraints/dtu_top.func.sdc > $(FLAT_BAD_DIR)/tight_clock.sdc
	grep -q '^create_clock -name clk -period $(FLAT_BAD_PERIOD) ' $(FLAT_BAD_DIR)/tight_clock.sdc
	! $(call flat_session,func,TT,$(FLAT_BAD_DIR)/tight_clock,$(FLAT_BAD_DIR)/tight_clock.sdc,\
	  $(FLAT_TOP_PARASITICS)/TT.spef,$(FLAT_HANDLER_PARASITICS)/TT.spef) > $(FLAT_BAD_DIR)/tight_clock.log 2>&1
	grep '^FAIL setup' $(FLAT_BAD_DIR)/tight_clock.log
	awk '{ print } /^\*END/ { exit }' $(FLAT_HANDLER_PARASITICS)/TT.spef > $(FLAT_BAD_DIR)/one_net.spef
	! $(call flat_session,func,TT,$(FLAT_BAD_DIR)/one_net,$(CHECKS_REPO)/flow/constraints/dtu_top.func.sdc,\
	  $(FLAT_TOP_PARASITICS)/TT.spef,$(FLAT_BAD_DIR)/one_net.spef) > $(FLAT_BAD_DIR)/one_net.log 2>&1
	grep '^FAIL parasitics: [1-9][0-9]* loaded nets without parasitics' $(FLAT_BAD_DIR)/one_net.log
	! $(call flat_session,func,TT,$(FLAT_BAD_DIR)/missing,$(CHECKS_REPO)/flow/constraints/dtu_top.func.sdc,\
	  $(FLAT_BAD_DIR)/missing.spef,$(FLAT_HANDLER_PARASITICS)/TT.spef) > $(FLAT_BAD_DIR)/missing.log 2>&1
	grep '^FAIL inputs' $(FLAT_BAD_DIR)/missing.log
	! $(FLAT_SUMMARY) $(FLAT_BAD_DIR) --modes func --corners TT SS > $(FLAT_BAD_DIR)/summary.log
	grep '^flat_timing: FAIL func at SS did not run' $(FLAT_BAD_DIR)/summary.log
	@echo "== flat timing failed on each bad input, as it must"

# Summed IR drop
# The arguments are the two levels' sign-off output folders.
IR_TOP_SIGNOFF ?= $(BUILD_DIR)/signoff/dtu_top
IR_HANDLER_SIGNOFF ?= $(BUILD_DIR)/signoff/dtu_handler
IR_SUM = python3 $(CHECKS_REPO)/flow/checks/ir_sum.py
IR_BAD_DIR = $(CHECKS_OUT)/ir_sum_bad

.PHONY: ir-sum ir-sum-bad
ir-sum:
	@echo "== IR drop of the top and a handler added per rail"
	$(IR_SUM) $(IR_TOP_SIGNOFF) $(IR_HANDLER_SIGNOFF)

# Copies of the handler's results: one whose VDD map has a pin 35 mV low,
# and one without its VSS map.
ir-sum-bad:
	@echo "== summed IR drop on bad inputs, which must fail"
	rm -rf $(IR_BAD_DIR)
	mkdir -p $(IR_BAD_DIR)/deeper/ir $(IR_BAD_DIR)/deeper/power
	cp $(IR_HANDLER_SIGNOFF)/ir/*.log $(IR_HANDLER_SIGNOFF)/ir/*.tcl $(IR_HANDLER_SIGNOFF)/ir/VSS.voltage.csv $(IR_BAD_DIR)/deeper/ir/
	cp $(IR_HANDLER_SIGNOFF)/power/instances.tsv $(IR_BAD_DIR)/deeper/power/
	awk -F, -v OFS=, 'NR == 2 { $$6 = "0.665000" } { print }' $(IR_HANDLER_SIGNOFF)/ir/VDD.voltage.csv \
	  > $(IR_BAD_DIR)/deeper/ir/VDD.voltage.csv
	! $(IR_SUM) $(IR_HANDLER_SIGNOFF) $(IR_BAD_DIR)/deeper > $(IR_BAD_DIR)/deeper.log
	grep '^ir_sum: FAIL VDD: ' $(IR_BAD_DIR)/deeper.log
	cp -r $(IR_BAD_DIR)/deeper $(IR_BAD_DIR)/no_vss
	cp $(IR_HANDLER_SIGNOFF)/ir/VDD.voltage.csv $(IR_BAD_DIR)/no_vss/ir/
	rm $(IR_BAD_DIR)/no_vss/ir/VSS.voltage.csv
	! $(IR_SUM) $(IR_HANDLER_SIGNOFF) $(IR_BAD_DIR)/no_vss > $(IR_BAD_DIR)/no_vss.log
	grep '^ir_sum: FAIL VSS of the handler: cannot read' $(IR_BAD_DIR)/no_vss.log
	@echo "== the summed IR drop failed on both bad inputs, as it must"
