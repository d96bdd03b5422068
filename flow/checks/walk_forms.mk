# Walk forms in the base's floorplan

# Folders and sources
WALK_FORMS_DIR = $(BUILD_DIR)/walk_forms
WALK_FORMS = serial restructured
WALK_BASE_RESULTS = $(HANDLER_RESULTS)
WALK_BASE_DIR = $(WALK_FORMS_DIR)/base
walk_form_rtl_restructured = $(HANDLER_RTL)
walk_form_rtl_serial = $(patsubst rtl/handler/dtu_walk.sv,rtl/reference/dtu_walk.sv,$(HANDLER_RTL))
walk_form_results = $(WALK_FORMS_DIR)/$(1)/dtu_handler/results/asap7/dtu_handler/base

# Floorplan places of a database: $(call walk_places,ODB,OUT)
walk_places = PLACES_ODB=$(1) PLACES_OUT=$(2) \
  $(OPENROAD_EXE) -exit -no_splash -no_init $(REPO_DIR)/flow/checks/floorplan_places.tcl > $(2).log 2>&1 \
  || { tail -5 $(2).log; exit 1; }

# Walk timing of a placed database at the slow corner: $(call walk_timing,ODB,OUT_DIR)
walk_timing = TIMING_LIBS="$(call view_libs,SS)" TIMING_ODB=$(1) TIMING_SDC=$(REPO_DIR)/$(HANDLER_SDC_FUNC) \
  TIMING_WIRE_RC=$(REPO_DIR)/flow/scripts/wire_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  TIMING_OUT=$(2)/timing.tsv \
  $(OPENROAD_EXE) -threads $(PNR_THREADS) -exit -no_splash -no_init $(REPO_DIR)/flow/checks/walk_timing.tcl \
  > $(2)/timing.log 2>&1 || { tail -20 $(2)/timing.log; exit 1; }; \
  grep '^Walk timing:' $(2)/timing.log

# Both forms of the walk step through placement in the routed base's
# outline, with its macro and pin places, and the walk registers' slack at
# the slow corner beside the base's own placed database
.PHONY: walk-forms walk-forms-base $(addprefix walk-forms-,$(WALK_FORMS))
walk-forms: $(addprefix walk-forms-,$(WALK_FORMS))
	@echo "== walk forms: summary"
	python3 $(REPO_DIR)/flow/checks/walk_forms_summary.py $(WALK_FORMS_DIR) $(HANDLER_SYNTH)/dtu_handler.v

# The base is only read: its results are never a prerequisite, so that
# make never rebuilds them here.
walk-forms-base:
	@echo "== walk forms: floorplan and placed timing of the base handler"
	@for file in 2_floorplan.odb 3_place.odb 6_final.def; do \
	  test -f $(WALK_BASE_RESULTS)/$$file || { echo "walk forms: FAIL $(WALK_BASE_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(WALK_BASE_DIR)
	mkdir -p $(WALK_BASE_DIR)
	$(call walk_places,$(WALK_BASE_RESULTS)/2_floorplan.odb,$(WALK_BASE_DIR)/2_floorplan.places)
	$(call walk_places,$(WALK_BASE_RESULTS)/3_place.odb,$(WALK_BASE_DIR)/3_place.places)
	awk '$$1 == "die" { print $$2, $$3, $$4, $$5 }' $(WALK_BASE_DIR)/2_floorplan.places > $(WALK_BASE_DIR)/die_area
	awk '$$1 == "core" { print $$2, $$3, $$4, $$5 }' $(WALK_BASE_DIR)/2_floorplan.places > $(WALK_BASE_DIR)/core_area
	awk '$$1 == "UNITS" { unit = $$4 } $$1 == "DIEAREA" { printf "%.3f %.3f %.3f %.3f\n", $$3 / unit, $$4 / unit, $$7 / unit, $$8 / unit; exit }' \
	  $(WALK_BASE_RESULTS)/6_final.def > $(WALK_BASE_DIR)/final_die_area
	@cmp -s $(WALK_BASE_DIR)/die_area $(WALK_BASE_DIR)/final_die_area \
	  || { echo "walk forms: FAIL the routed base's DIEAREA ($$(cat $(WALK_BASE_DIR)/final_die_area)) is not its floorplan's die"; exit 1; }
	grep '^pin' $(WALK_BASE_DIR)/3_place.places > $(WALK_BASE_DIR)/pins
	@echo "walk forms: base die $$(cat $(WALK_BASE_DIR)/die_area), core $$(cat $(WALK_BASE_DIR)/core_area) um," \
	  "$$(grep -c '^macro' $(WALK_BASE_DIR)/3_place.places) macros, $$(wc -l < $(WALK_BASE_DIR)/pins) pin shapes"
	@$(call walk_timing,$(WALK_BASE_RESULTS)/3_place.odb,$(WALK_BASE_DIR))

# Build each form in a folder of its own, from synthesis through placement.
# The outline and the pins reach the flow's hooks as DIE_AREA, CORE_AREA
# and FIXED_PINS; without them the hooks size the core and place the
# pins as in the normal build. The flow runs one job at a time even under
# make -j2, because its floorplan stage lacks a prerequisite that parallel
# make needs (no rule for 2_1_floorplan.sdc).
$(addprefix walk-forms-,$(WALK_FORMS)): walk-forms-%: walk-forms-base
	@echo "== walk forms: $* walk, synthesis and placement in the base's floorplan"
	rm -rf $(addprefix $(WALK_FORMS_DIR)/$*/dtu_handler/,results logs reports objects)
	mkdir -p $(WALK_FORMS_DIR)/$*
	@start=$$(date +%s); \
	$(MAKE) -j1 --no-print-directory handler-place BUILD_DIR=$(WALK_FORMS_DIR)/$* HANDLER_RTL="$(walk_form_rtl_$*)" \
	  PNR_THREADS=$(PNR_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) \
	  DIE_AREA="$$(cat $(WALK_BASE_DIR)/die_area)" CORE_AREA="$$(cat $(WALK_BASE_DIR)/core_area)" \
	  FIXED_PINS=$(abspath $(WALK_BASE_DIR)/pins) \
	  > $(WALK_FORMS_DIR)/$*/flow.log 2>&1 || { tail -30 $(WALK_FORMS_DIR)/$*/flow.log; exit 1; }; \
	echo "walk forms: $* synthesized and placed in $$(( $$(date +%s) - start )) s"
	@echo "walk forms: $* synthesized, $$(grep -h '^cells\|^area' $(WALK_FORMS_DIR)/$*/dtu_handler/synth/results.txt | tr '\n' ' ')"
	@grep -h '^Core sizing\|^Pins: [0-9]* fixed\|^Walk step' $(WALK_FORMS_DIR)/$*/dtu_handler/logs/asap7/dtu_handler/base/*.log \
	  | sed 's/^/walk forms: $* flow: /'

	@echo "== walk forms: $* floorplan against the base's"
	$(call walk_places,$(call walk_form_results,$*)/2_floorplan.odb,$(WALK_FORMS_DIR)/$*/2_floorplan.places)
	$(call walk_places,$(call walk_form_results,$*)/3_place.odb,$(WALK_FORMS_DIR)/$*/3_place.places)
	@for stage in 2_floorplan 3_place; do \
	  diff $(WALK_BASE_DIR)/$$stage.places $(WALK_FORMS_DIR)/$*/$$stage.places > $(WALK_FORMS_DIR)/$*/$$stage.diff \
	    || { echo "walk forms: FAIL $* $$stage differs from the base's:"; head -10 $(WALK_FORMS_DIR)/$*/$$stage.diff; exit 1; }; \
	done
	@echo "walk forms: $* has the base's die, core, rows, macro places and pin places"

	@echo "== walk forms: $* walk timing after placement at the slow corner"
	@$(call walk_timing,$(call walk_form_results,$*)/3_place.odb,$(WALK_FORMS_DIR)/$*)

# Walk registers after routing and at sign-off
# The routed base is timed on the router's extraction and on sign-off's,
# and the ECO revision on sign-off's, at the slow corner with the tree.
WALK_ROUTED_DIR = $(WALK_FORMS_DIR)/routed
WALK_ROUTED_POINTS = base_routed base_signoff eco_routed eco_signoff
walk_routed_odb_base = $(HANDLER_RESULTS)/6_final.odb
walk_routed_odb_eco = $(BUILD_DIR)/dtu_handler/results/asap7/dtu_handler/eco/6_final.odb
walk_routed_spef_base_routed = $(HANDLER_RESULTS)/6_final.spef
walk_routed_spef_base_signoff = $(BUILD_DIR)/signoff/dtu_handler/parasitics/SS.spef
walk_routed_spef_eco_routed = $(BUILD_DIR)/dtu_handler/results/asap7/dtu_handler/eco/6_final.spef
walk_routed_spef_eco_signoff = $(BUILD_DIR)/eco/signoff/dtu_handler_eco/parasitics/SS.spef

.PHONY: walk-timing-routed
walk-timing-routed:
	@echo "== walk registers after routing and at sign-off, slow corner"
	@$(foreach point,$(WALK_ROUTED_POINTS),\
	  rm -rf $(WALK_ROUTED_DIR)/$(point) && mkdir -p $(WALK_ROUTED_DIR)/$(point) && \
	  echo "walk timing: $(point)" && \
	  TIMING_SPEF=$(walk_routed_spef_$(point)) \
	  $(call walk_timing,$(walk_routed_odb_$(firstword $(subst _, ,$(point)))),$(WALK_ROUTED_DIR)/$(point));)

# The serial form placed by the normal flow, which sizes its own core and
# places its own pins, must fail the comparison with the base's floorplan
WALK_BAD_DIR = $(WALK_FORMS_DIR)/bad
.PHONY: walk-forms-bad
walk-forms-bad: walk-forms-base
	@echo "== walk forms: the serial form in a floorplan of its own, which must differ"
	rm -rf $(WALK_BAD_DIR)
	mkdir -p $(WALK_BAD_DIR)
	$(MAKE) -j1 --no-print-directory handler-place BUILD_DIR=$(WALK_BAD_DIR) HANDLER_RTL="$(walk_form_rtl_serial)" \
	  PNR_THREADS=$(PNR_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) > $(WALK_BAD_DIR)/flow.log 2>&1 \
	  || { tail -30 $(WALK_BAD_DIR)/flow.log; exit 1; }
	$(call walk_places,$(WALK_BAD_DIR)/dtu_handler/results/asap7/dtu_handler/base/2_floorplan.odb,$(WALK_BAD_DIR)/2_floorplan.places)
	! diff $(WALK_BASE_DIR)/2_floorplan.places $(WALK_BAD_DIR)/2_floorplan.places > $(WALK_BAD_DIR)/2_floorplan.diff
	@echo "walk forms: $$(grep -c '^[<>]' $(WALK_BAD_DIR)/2_floorplan.diff) lines differ, first: $$(grep -m1 '^[<>]' $(WALK_BAD_DIR)/2_floorplan.diff)"
	@echo "== the comparison failed on the bad input, as it must"
