# Top-level testbench: build and runs in Verilator

BENCH_DIR := build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD := 7.518
BENCH_TOP := hre_tb
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Sources and runs come from design.json, as sign-off reads them
BENCH_JSON ?= design.json
bench_json = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_JSON)")); print(" ".join($(1)))')
BENCH_RTL := $(call bench_json,d["files"])
BENCH_SOURCES := $(call bench_json,d["bench"]["files"])

# Kit models of the cells and RAMs that the RTL instantiates, read in place
BENCH_KIT := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# One run per line: its plusargs, then +period_ns last
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))'

# Runs every line of BENCH_RUNS with the command in $(1), one log each, and fails on any
# run whose last line is not BENCH PASS
define bench_loop
	@mkdir -p $(2)
	@status=0; $(BENCH_RUNS) | while read -r args; do \
		name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); \
		start=$$(date +%s%N); \
		$(1) $$args +period_ns=$(BENCH_PERIOD) > $(2)/$$name.log 2>&1; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if [ "$$(grep -v '^- ' $(2)/$$name.log | tail -1)" = "BENCH PASS" ] && \
			! grep -qE 'BENCH FAIL|%Error' $(2)/$$name.log; then \
			printf 'pass  %-34s %6d ms\n' "$$args" $$ms; \
		else \
			printf 'FAIL  %-34s %6d ms  %s\n' "$$args" $$ms $(2)/$$name.log; echo fail >> $(2)/failed; \
		fi; \
	done; \
	if [ -f $(2)/failed ]; then rm $(2)/failed; exit 1; fi
endef

.PHONY: bench bench-build
bench-build: $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# Verilator groups the C++ files by the -j value once the testbench passes a certain size,
# and the reference model's queue accesses are then no longer inlined, which made the clear run
# 60% slower. The files are kept apart.
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_SOURCES) design.json tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) --output-groups 0 --timescale 1ns/1ps +define+FUNCTIONAL \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module $(BENCH_TOP) \
		-Mdir $(BENCH_DIR)/verilator $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_KIT) \
		> $(BENCH_DIR)/verilator.log 2>&1 || { grep -m 20 '%Error' $(BENCH_DIR)/verilator.log; exit 1; }

bench: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	$(call bench_loop,$<,$(BENCH_DIR)/runs)
