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
# Least hold on a path from or to a top port, in ps
FLAT_PORT_HOLD = 5

# One session: $(call flat_session,MODE,CORNER,OUT,SDC,TOP_SPEF,HANDLER_SPEF)
flat_session = CHECK_MODE=$(strip $(1)) CHECK_CORNER=$(strip $(2)) CHECK_OUT=$(strip $(3)) \
  CHECK_SDC=$(strip $(4)) CHECK_TOP_SPEF=$(strip $(5)) CHECK_HANDLER_SPEF=$(strip $(6)) CHECK_PORT_HOLD=$(FLAT_PORT_HOLD) \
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

# Routed timing as sign-off reads it
# The router's own extraction reads long wires lighter than sign-off's, so
# the flow's forecast of sign-off extracts the routed layout with the open
# extractor in sign-off's setting, the kit's rules and via resistances, and
# times it one corner a session with the sign-off modes' constraints. The
# router's own extraction is timed the same way beside it.
ROUTED_DIR = $(CHECKS_OUT)/routed_timing
ROUTED_SESSIONS = func_SS func_FF shift_FF
ROUTED_SCRIPT = $(CHECKS_REPO)/flow/checks/correlate_sta.tcl
routed_libs_handler = $(call view_libs,$(1))
routed_libs_top = $(call view_libs,$(1)) $(HANDLER_VIEW_DIR)/dtu_handler_$(if $(filter SS,$(1)),slow,fast).lib
routed_results_handler = $(HANDLER_RESULTS)
routed_results_top = $(TOP_RESULTS)
routed_spef_extracted = $(ROUTED_DIR)/$*/extracted.spef
routed_spef_router = $(routed_results_$*)/6_final.spef

# One session: $(call routed_session,LEVEL,MODE_CORNER,SPEF,OUT)
routed_session = CORR_LIBS="$(call routed_libs_$(1),$(lastword $(subst _, ,$(2))))" \
  CORR_ODB=$(routed_results_$(1))/6_final.odb CORR_SPEF=$(3) CORR_OUT=$(4) \
  CORR_SDC=$(CHECKS_REPO)/flow/constraints/$(LEVEL_NAME_$(1)).$(firstword $(subst _, ,$(2))).sdc \
  $(OPENROAD_EXE) -threads $(CHECK_THREADS) -exit -no_splash -no_init $(ROUTED_SCRIPT)

.PHONY: handler-routed-timing top-routed-timing
handler-routed-timing top-routed-timing: %-routed-timing:
	@echo "== $(LEVEL_NAME_$*): routed timing on sign-off's extraction"
	rm -rf $(ROUTED_DIR)/$*
	mkdir -p $(ROUTED_DIR)/$*
	RC_LEFS="$($(call upper,$*)_LEFS)" RC_DEF=$(routed_results_$*)/6_final.def RC_SPEF=$(ROUTED_DIR)/$*/extracted.spef \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -exit -no_splash -no_init -threads 1 $(CHECKS_REPO)/flow/scripts/extract_rc.tcl \
	  > $(ROUTED_DIR)/$*/extract.log 2>&1 || { tail -5 $(ROUTED_DIR)/$*/extract.log; exit 1; }
	@$(foreach session,$(ROUTED_SESSIONS),$(foreach source,extracted router,\
	  echo "== $(LEVEL_NAME_$*): $(session) on the $(source) parasitics" && \
	  $(call routed_session,$*,$(session),$(routed_spef_$(source)),$(ROUTED_DIR)/$*/$(source)_$(session).tsv) \
	    > $(ROUTED_DIR)/$*/$(source)_$(session).log 2>&1 \
	    || { tail -5 $(ROUTED_DIR)/$*/$(source)_$(session).log; exit 1; };))
	@$(foreach session,$(ROUTED_SESSIONS),\
	  printf '%-10s setup %9s  hold %9s (ns, worst on sign-off'"'"'s extraction)\n' $(session) \
	    $$(awk '$$1 == "max" { if (w == "" || $$2 < w) w = $$2 } END { print w }' $(ROUTED_DIR)/$*/extracted_$(session).tsv) \
	    $$(awk '$$1 == "min" { if (w == "" || $$2 < w) w = $$2 } END { print w }' $(ROUTED_DIR)/$*/extracted_$(session).tsv);)

# Flow against sign-off
# After both sign-off runs, the forecast on sign-off's extraction must read
# sign-off's 200 worst ends of each session within 10 ps, and the router's
# own extraction is shown beside it. The bad input takes the router's
# extraction as the forecast, which reads setup at the top over 20 ps better
# than sign-off, and must fail.
CORRELATION = python3 $(CHECKS_REPO)/flow/checks/slack_compare.py
CORRELATION_ENDS = 200
CORRELATION_BOUND = 10
correlation_side_SS = max
correlation_side_FF = min
correlation_compare = $(CORRELATION) $(correlation_side_$(lastword $(subst _, ,$(2)))) $(CORRELATION_ENDS) \
  $(CORRELATION_BOUND) $(BUILD_DIR)/signoff/$(LEVEL_NAME_$(1))/timing/$(subst _,/,$(2))/sta.tsv

.PHONY: correlation correlation-bad
correlation:
	@echo "== flow against sign-off on the worst endpoints"
	@$(foreach level,handler top,$(foreach session,$(ROUTED_SESSIONS),\
	  echo "== $(LEVEL_NAME_$(level)): $(session)" && \
	  $(call correlation_compare,$(level),$(session)) forecast=$(ROUTED_DIR)/$(level)/extracted_$(session).tsv \
	    router=$(ROUTED_DIR)/$(level)/router_$(session).tsv | tail -4 &&)) true

correlation-bad:
	@echo "== the router's extraction as the forecast, which must fail"
	! $(call correlation_compare,top,func_SS) router=$(ROUTED_DIR)/top/router_func_SS.tsv \
	  > $(ROUTED_DIR)/correlation_bad.log
	grep '^slack_compare: FAIL' $(ROUTED_DIR)/correlation_bad.log
	@echo "== the comparison failed on the bad input, as it must"
