# Mask layers of an ECO
# Two GDS files of one cell compared layer by layer: the check passes only
# if every layer that differs is a metal or via layer of the platform's map
# (flow/checks/gds_layers.py).

MASKS_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD_DIR ?= build
PYTHON_EXE ?= python3
MASKS_DIR = $(BUILD_DIR)/checks/masks
MASKS = $(PYTHON_EXE) $(MASKS_REPO)/flow/checks/gds_layers.py

# Layers that the platform's map does not name. The layout's GDS merge
# reads the top's DEF placement blockage onto the .lyt's PLACEMENT_BLK
# layer, which has a name and no number; KLayout gave it 31/0 in dtu_top.
MASKS_LAYERS ?= 31/0=PLACEMENT_BLK:base
MASKS_OPTIONS ?= $(addprefix --layer ,$(MASKS_LAYERS))

# Compare two GDS files: $(call masks_compare,BASE_GDS,ECO_GDS,TOP_CELL,NAME)
# writes $(MASKS_DIR)/NAME.txt (the report) and NAME.log, prints the
# verdict and fails unless only metal and via layers differ.
masks_compare = mkdir -p $(MASKS_DIR) && \
  $(MASKS) $(1) $(2) --top $(3) --report $(MASKS_DIR)/$(4).txt $(MASKS_OPTIONS) > $(MASKS_DIR)/$(4).log 2>&1 \
  || { grep '^Time:' $(MASKS_DIR)/$(4).log; tail -1 $(MASKS_DIR)/$(4).log; exit 1; }; \
  grep '^Time:' $(MASKS_DIR)/$(4).log; tail -1 $(MASKS_DIR)/$(4).log

# The ECO revisions against the base
MASKS_HANDLER_BASE ?= $(BUILD_DIR)/dtu_handler/results/asap7/dtu_handler/base/6_final.gds
MASKS_HANDLER_ECO ?= $(BUILD_DIR)/dtu_handler/results/asap7/dtu_handler/eco/6_final.gds
MASKS_TOP_BASE ?= $(BUILD_DIR)/dtu_top/results/asap7/dtu_top/base/6_final.gds
MASKS_TOP_ECO ?= $(BUILD_DIR)/dtu_top/results/asap7/dtu_top/eco/6_final.gds

# Any two files: make masks-compare MASKS_BASE=... MASKS_ECO=... MASKS_TOP=...
MASKS_TOP ?= dtu_handler
MASKS_NAME ?= $(MASKS_TOP)

# The layouts are only read: they are never prerequisites, so that make
# never rebuilds them here.
.PHONY: masks masks-handler masks-top masks-compare masks-bad
masks: masks-handler masks-top

masks-handler:
	@echo "== mask layers: the ECO handler against the base"
	@$(call masks_compare,$(MASKS_HANDLER_BASE),$(MASKS_HANDLER_ECO),dtu_handler,dtu_handler)

masks-top:
	@echo "== mask layers: the ECO top against the base"
	@$(call masks_compare,$(MASKS_TOP_BASE),$(MASKS_TOP_ECO),dtu_top,dtu_top)

masks-compare:
	@echo "== mask layers: $(MASKS_ECO) against $(MASKS_BASE), cell $(MASKS_TOP)"
	@$(call masks_compare,$(MASKS_BASE),$(MASKS_ECO),$(MASKS_TOP),$(MASKS_NAME))

# Bad inputs: copies of a GDS with one standard cell of the top cell moved
# by one placement site (0.054 um in x), and with one given a cell of
# another width. Each must fail on its base layers. Two copies written the
# same way must pass: one unchanged, and one with a via instance moved (a
# change of metal and via layers only), so that the failures come from the
# base layers that changed.
MASKS_BAD_GDS ?= $(MASKS_HANDLER_BASE)
MASKS_BAD_TOP ?= dtu_handler
MASKS_BAD_DIR = $(MASKS_DIR)/bad

# One copy, and its comparison with the original:
# $(call masks_make,CASE) and $(call masks_run,CASE)
masks_make = $(MASKS) --make-bad $(1) $(MASKS_BAD_GDS) $(MASKS_BAD_DIR)/$(1).gds --top $(MASKS_BAD_TOP)
masks_run = $(MASKS) $(MASKS_BAD_GDS) $(MASKS_BAD_DIR)/$(1).gds --top $(MASKS_BAD_TOP) \
  --report $(MASKS_BAD_DIR)/$(1).txt $(MASKS_OPTIONS) > $(MASKS_BAD_DIR)/$(1).log 2>&1

masks-bad:
	@echo "== mask layers on bad inputs, which must fail"
	rm -rf $(MASKS_BAD_DIR)
	mkdir -p $(MASKS_BAD_DIR)
	$(call masks_make,copy)
	$(call masks_run,copy) || { tail -1 $(MASKS_BAD_DIR)/copy.log; exit 1; }
	grep '^masks: PASS $(MASKS_BAD_TOP): .* 0 metal/via layers differ$$' $(MASKS_BAD_DIR)/copy.log
	$(call masks_make,metal)
	$(call masks_run,metal) || { tail -1 $(MASKS_BAD_DIR)/metal.log; exit 1; }
	grep '^masks: PASS $(MASKS_BAD_TOP): .* [1-9][0-9]* metal/via layers differ: ' $(MASKS_BAD_DIR)/metal.log
	$(call masks_make,moved)
	! $(call masks_run,moved)
	grep '^masks: FAIL $(MASKS_BAD_TOP): .*base layers differ' $(MASKS_BAD_DIR)/moved.log
	$(call masks_make,resized)
	! $(call masks_run,resized)
	grep '^masks: FAIL $(MASKS_BAD_TOP): .*base layers differ' $(MASKS_BAD_DIR)/resized.log
	rm -f $(MASKS_BAD_DIR)/*.gds
	@echo "== the mask comparison failed on both bad inputs, as it must"
