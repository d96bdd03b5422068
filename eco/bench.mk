# ECO testbench

BUILD_DIR ?= build

ECO_BENCH_HOME := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_BENCH_PATCH := $(abspath $(ECO_BENCH_HOME)/bench.patch)
ECO_BENCH_SOURCE := $(abspath $(ECO_BENCH_HOME)/..)
ECO_BENCH_BASE_CHECK := $(abspath $(ECO_BENCH_HOME)/bench_base.sh)
ECO_BENCH_DIR = $(abspath $(BUILD_DIR))/eco/bench
ECO_BENCH_BASE_DIR = $(abspath $(BUILD_DIR))/eco/bench-base
ECO_TREE_DIR ?= $(abspath $(BUILD_DIR))/eco/tree

# Include this file after eco/eco.mk, which gives eco-tree. Run on its own
# (make -f eco/bench.mk), it includes eco/eco.mk itself.
ifeq ($(filter $(ECO_BENCH_HOME)/eco.mk,$(MAKEFILE_LIST)),)
-include $(ECO_BENCH_HOME)/eco.mk
endif

# Copy a tree's RTL and bench to $(2) and apply the bench patch. A tree that
# already holds the patch is copied as it is.
define eco_bench_copy
	rm -rf $(2)
	mkdir -p $(2)
	cp -R $(1)/rtl $(1)/tb $(1)/design.json $(1)/designs $(2)/
	@if patch -d $(2) -p1 -f -R --dry-run --silent < $(ECO_BENCH_PATCH) > /dev/null 2>&1; then \
	  echo "$(1) already holds the ECO bench"; \
	else \
	  echo "applying the ECO bench to a copy of $(1)"; \
	  patch -d $(2) -p1 -f --silent < $(ECO_BENCH_PATCH); \
	fi
endef

.PHONY: eco-bench eco-bench-base

# all runs on the ECO revision
eco-bench: eco-tree
	$(call eco_bench_copy,$(ECO_TREE_DIR),$(ECO_BENCH_DIR)/tree)
	bash $(ECO_BENCH_DIR)/tree/tb/run_bench.sh $(ECO_BENCH_DIR)

# all runs on the base revision, which must fail on zero-byte writes
eco-bench-base:
	$(call eco_bench_copy,$(ECO_BENCH_SOURCE),$(ECO_BENCH_BASE_DIR)/tree)
	bash $(ECO_BENCH_BASE_CHECK) $(ECO_BENCH_BASE_DIR)/tree $(ECO_BENCH_BASE_DIR)
