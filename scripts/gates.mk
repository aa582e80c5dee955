# Gate states at the six hub gates, by the edges of their gated clocks, on the RTL and the netlists

GATES_WORK := build/gates
GATES_JOBS ?= 4
GATES_PERIODS := --period 7.518 --period 6.666
GATE_CHECK = scripts/gate_check --design design.json $(GATES_PERIODS) --jobs $(GATES_JOBS)
GATES_HARNESS := tb/hre_gate_check.sv
SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v

# The testbench wrapped by the harness in Verilator, with the flags of tb/bench.mk, from a list of RTL files
define gates_verilator
	@mkdir -p $(2)
	verilator --binary --timing -j $(BENCH_THREADS) --output-groups 0 --timescale 1ns/1ps +define+FUNCTIONAL \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module hre_gate_check \
		-Mdir $(2)/verilator $(1) $(BENCH_SOURCES) $(GATES_HARNESS) $(BENCH_KIT) \
		> $(2)/verilator.log 2>&1 || { grep -m 20 '%Error' $(2)/verilator.log; exit 1; }
endef

.PHONY: check-gates-rtl check-gates check-gates-synth check-gates-broken

$(GATES_WORK)/rtl/verilator/Vhre_gate_check: $(BENCH_RTL) $(BENCH_SOURCES) $(GATES_HARNESS) design.json scripts/gates.mk
	$(call gates_verilator,$(BENCH_RTL),$(GATES_WORK)/rtl)

check-gates-rtl: $(GATES_WORK)/rtl/verilator/Vhre_gate_check
	$(GATE_CHECK) --simulator $< --work $(GATES_WORK)/rtl/runs > $(GATES_WORK)/rtl.txt; status=$$?; \
		cat $(GATES_WORK)/rtl.txt; exit $$status

# Netlists run in the simulator of the project's own checks, with the kit's cell models. Each run takes one
# thread, and the runs share the jobs.
check-gates check-gates-synth: CHECK_THREADS = 1

check-gates:
	$(GATE_CHECK) --simulator '$(CHECK_SIM)' --netlist $(FINAL_NETLIST) --models $(KIT_MODELS) \
		--work $(GATES_WORK)/final > $(GATES_WORK)/final.txt; status=$$?; cat $(GATES_WORK)/final.txt; exit $$status

check-gates-synth:
	$(GATE_CHECK) --simulator '$(CHECK_SIM)' --netlist $(SYNTH_NETLIST) --models $(KIT_MODELS) \
		--work $(GATES_WORK)/synth > $(GATES_WORK)/synth.txt; status=$$?; cat $(GATES_WORK)/synth.txt; exit $$status

# RTL copies that must fail, each edited in the build folder and each caught with its own line:
#   mutant27  '!plan_freeze_next' stuck at 1 in u_seq.u_h5_control.plan_update_next, in a copy of the
#             module that only u_h5_control uses, so the H5 update gate stays open while frozen
#   mutant97  the expression of u_seq.en_out stuck at 1, so the output gate never closes
#   late_out  en_out held for 8 more cycles, so the output gate closes one slot late, which a check of the
#             settled state would pass
GATES_BROKEN := $(GATES_WORK)/broken
BROKEN_COPIES := mutant27 mutant97 late_out
BROKEN_EDIT_mutant27 = perl -0pi -e 's/\bhre_seq_canceller(\s*\#\(\s*\.TAPS\s*\(TAPS\)\s*\)\s*u_h5_control\b)/hre_seq_canceller_h5$$1/' \
		$(1)/hre_seq.sv && \
	sed -e 's/^module hre_seq_canceller\b/module hre_seq_canceller_h5/' \
		-e 's/plan_on_next & !plan_freeze_next;/plan_on_next \& 1'"'"'b1;/' rtl/hre_seq_canceller.sv \
		> $(1)/hre_seq_canceller_h5.sv && \
	grep -q 'plan_on_next & 1.b1;' $(1)/hre_seq_canceller_h5.sv && grep -q 'hre_seq_canceller_h5' $(1)/hre_seq.sv
BROKEN_EDIT_mutant97 = sed -i 's/^\( *en_out <= \)gates_open_next .*;$$/\11'"'"'b1;/' $(1)/hre_seq.sv
BROKEN_EDIT_late_out = perl -0pi -e 's/^(  logic \[1:0\]  stop_slots;)$$/$$1\n  logic [7:0]  en_out_delay;/m; \
	s/^( *)en_out <= 1.b0;$$/$${1}en_out <= 1'"'"'b0;\n$${1}en_out_delay <= 8'"'"'d0;/m; \
	s/^( *)en_out <= (gates_open_next .*);$$/$${1}en_out <= $$2 | en_out_delay[7];\n$${1}en_out_delay <= {en_out_delay[6:0], $$2};/m' \
	$(1)/hre_seq.sv && test $$(grep -c en_out_delay $(1)/hre_seq.sv) -eq 4
broken_sources = $(addprefix $(GATES_BROKEN)/$(1)/,$(BENCH_RTL)) $(if $(filter mutant27,$(1)),$(GATES_BROKEN)/$(1)/rtl/hre_seq_canceller_h5.sv)

$(GATES_BROKEN)/%/verilator/Vhre_gate_check: $(BENCH_RTL) $(BENCH_SOURCES) $(GATES_HARNESS) scripts/gates.mk
	rm -rf $(GATES_BROKEN)/$*/rtl && mkdir -p $(GATES_BROKEN)/$*/rtl
	cp $(BENCH_RTL) $(GATES_BROKEN)/$*/rtl/
	$(call BROKEN_EDIT_$*,$(GATES_BROKEN)/$*/rtl)
	! diff -q rtl/hre_seq.sv $(GATES_BROKEN)/$*/rtl/hre_seq.sv
	$(call gates_verilator,$(call broken_sources,$*),$(GATES_BROKEN)/$*)

# Each copy runs freeze and idle at both periods
BROKEN_LINE_mutant27 := ^gate_check: FAIL u_cg_h5_upd slot .* expected 0 counted 8 .* in freeze
BROKEN_LINE_mutant97 := ^gate_check: FAIL u_cg_out slot .* expected 0 counted 8 .* in idle
BROKEN_LINE_late_out := ^gate_check: FAIL u_cg_out slot .* expected 0 counted 8 .* in idle

check-gates-broken: $(foreach copy,$(BROKEN_COPIES),$(GATES_BROKEN)/$(copy)/verilator/Vhre_gate_check)
	for copy in $(BROKEN_COPIES); do \
		! $(GATE_CHECK) --runs freeze,idle --simulator $(GATES_BROKEN)/$$copy/verilator/Vhre_gate_check \
			--work $(GATES_BROKEN)/$$copy/runs > $(GATES_BROKEN)/$$copy.txt || exit 1; \
	done
	grep -m 2 '$(BROKEN_LINE_mutant27)' $(GATES_BROKEN)/mutant27.txt
	grep -m 2 '$(BROKEN_LINE_mutant97)' $(GATES_BROKEN)/mutant97.txt
	grep -m 2 '$(BROKEN_LINE_late_out)' $(GATES_BROKEN)/late_out.txt
	@echo 'gate_check: the three broken copies failed, as they must'

# The RTL check and the broken copies run on every landing, the final netlist with the other own checks
ci: check-gates-rtl check-gates-broken
checks: check-gates
