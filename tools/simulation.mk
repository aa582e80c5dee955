# Testbench runs in Poppy, four-state, from the same sources and run list as tb/bench.mk

POPPY ?= poppy
POPPY_THREADS ?= 4

.PHONY: bench-four-state
bench-four-state:
	$(call bench_loop,$(POPPY) sim --threads 1 --build-threads $(POPPY_THREADS) --timescale 1ns/1ps \
		-DFUNCTIONAL --top $(BENCH_TOP) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_KIT),$(BENCH_DIR)/four_state)
