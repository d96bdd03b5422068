# Testbench on tops with fewer slots

BUILD_DIR ?= build

BENCH_HOME := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BENCH_SLOTS_DIR = $(abspath $(BUILD_DIR))/tb/slots

.PHONY: bench-slots

# slot_entries with NUM_SLOTS at 2 and at 4
bench-slots:
	@echo "== testbench on tops with two and four slots"
	bash $(BENCH_HOME)/run_slots.sh $(BENCH_SLOTS_DIR)
