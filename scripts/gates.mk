# Gate states at the six hub gates, by the edges of their gated clocks, on the RTL and the netlists

GATES_WORK := build/gates
GATES_JOBS ?= 4
GATES_PERIODS := --period 7.518 --period 6.666
# The frozen workload is named in the testbench only, so it is added here
GATES_EXTRA_RUNS := --extra-run '+test=workload_frozen +seed=13'
GATE_CHECK = scripts/gate_check --design design.json $(GATES_PERIODS) --jobs $(GATES_JOBS) $(GATES_EXTRA_RUNS)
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

.PHONY: check-gates-rtl check-gates check-gates-synth check-gates-broken check-gates-requirements-broken

$(GATES_WORK)/rtl/verilator/Vhre_gate_check: $(BENCH_RTL) $(BENCH_SOURCES) $(GATES_HARNESS) design.json scripts/gates.mk
	$(call gates_verilator,$(BENCH_RTL),$(GATES_WORK)/rtl)

check-gates-rtl: $(GATES_WORK)/rtl/verilator/Vhre_gate_check
	$(GATE_CHECK) --simulator $< --work $(GATES_WORK)/rtl/runs > $(GATES_WORK)/rtl.txt; status=$$?; \
		cat $(GATES_WORK)/rtl.txt; exit $$status

# Netlists run in the simulator of the project's own checks, with the kit's cell models. Each run takes one
# thread, and the runs share the jobs.
check-gates check-gates-synth: CHECK_THREADS = 1

check-gates:
	mkdir -p $(GATES_WORK)
	$(GATE_CHECK) --simulator '$(CHECK_SIM)' --netlist $(FINAL_NETLIST) --models $(KIT_MODELS) \
		--work $(GATES_WORK)/final > $(GATES_WORK)/final.txt; status=$$?; cat $(GATES_WORK)/final.txt; exit $$status

check-gates-synth:
	mkdir -p $(GATES_WORK)
	$(GATE_CHECK) --simulator '$(CHECK_SIM)' --netlist $(SYNTH_NETLIST) --models $(KIT_MODELS) \
		--work $(GATES_WORK)/synth > $(GATES_WORK)/synth.txt; status=$$?; cat $(GATES_WORK)/synth.txt; exit $$status

# RTL copies that must fail, each edited in the build folder and each caught with its own line:
#   mutant27  '!plan_freeze_next' stuck at 1 in u_seq.u_h5_control.plan_update_next, in a copy of the
#             module that only u_h5_control uses, so the H5 update gate stays open while frozen
#   mutant97  the expression of u_seq.en_out stuck at 1, so the output gate never closes
#   late_out  en_out held for 8 more cycles, so the output gate closes one slot late, which a check of the
#             settled state would pass
#   mask_or   an H3_MASK write can set bits of the pending copy but never clear them, so a mask write
#             that drops the band leaves H3 on
GATES_BROKEN := $(GATES_WORK)/broken
BROKEN_COPIES := mutant27 mutant97 late_out mask_or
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
BROKEN_EDIT_mask_or = perl -0pi -e 's/\(cfg_data\)(,\s*\.q\s*\(pending_h3_mask\))/(cfg_data | pending_h3_mask)$$1/' \
	$(1)/hre_seq.sv && grep -q 'cfg_data | pending_h3_mask' $(1)/hre_seq.sv
broken_sources = $(addprefix $(GATES_BROKEN)/$(1)/,$(BENCH_RTL)) $(if $(filter mutant27,$(1)),$(GATES_BROKEN)/$(1)/rtl/hre_seq_canceller_h5.sv)

$(GATES_BROKEN)/%/verilator/Vhre_gate_check: $(BENCH_RTL) $(BENCH_SOURCES) $(GATES_HARNESS) scripts/gates.mk
	rm -rf $(GATES_BROKEN)/$*/rtl && mkdir -p $(GATES_BROKEN)/$*/rtl
	cp $(BENCH_RTL) $(GATES_BROKEN)/$*/rtl/
	$(call BROKEN_EDIT_$*,$(GATES_BROKEN)/$*/rtl)
	! diff -q rtl/hre_seq.sv $(GATES_BROKEN)/$*/rtl/hre_seq.sv
	$(call gates_verilator,$(call broken_sources,$*),$(GATES_BROKEN)/$*)

# Each copy runs freeze and idle at both periods, the mask copy the retunes
BROKEN_LINE_mutant27 := ^gate_check: FAIL u_cg_h5_upd slot .* expected 0 counted 8 .* in freeze
BROKEN_LINE_mutant97 := ^gate_check: FAIL u_cg_out slot .* expected 0 counted 8 .* in idle
BROKEN_LINE_late_out := ^gate_check: FAIL u_cg_out slot .* expected 0 counted 8 .* in idle
BROKEN_LINE_mask_or := ^gate_check: FAIL u_cg_h3 slot .* expected 0 counted 8 .* in retune

check-gates-broken: $(foreach copy,$(BROKEN_COPIES),$(GATES_BROKEN)/$(copy)/verilator/Vhre_gate_check)
	for copy in $(BROKEN_COPIES); do \
		case $$copy in mask_or) runs=retune ;; *) runs=freeze,idle ;; esac; \
		! $(GATE_CHECK) --runs $$runs --simulator $(GATES_BROKEN)/$$copy/verilator/Vhre_gate_check \
			--work $(GATES_BROKEN)/$$copy/runs > $(GATES_BROKEN)/$$copy.txt || exit 1; \
	done
	grep -m 2 '$(BROKEN_LINE_mutant27)' $(GATES_BROKEN)/mutant27.txt
	grep -m 2 '$(BROKEN_LINE_mutant97)' $(GATES_BROKEN)/mutant97.txt
	grep -m 2 '$(BROKEN_LINE_late_out)' $(GATES_BROKEN)/late_out.txt
	grep -m 2 '$(BROKEN_LINE_mask_or)' $(GATES_BROKEN)/mask_or.txt
	@echo 'gate_check: the $(words $(BROKEN_COPIES)) broken copies failed, as they must'

# Gate logs of the RTL runs, edited or judged apart, that the requirements on the whole set must fail:
#   no_mask_freeze  the retune and freeze runs left out, so no mask turn-off and no freeze with a turn-off
#   clear_cut       the clear run cut 150 cycles after its core reset, before boundary 33
#   ring_free       the core_reset run cut at its first ring reset
#   not_frozen      the workload run's log under the frozen workload's name
#   late_resend     the core_reset run judged with the core taking each value 60 edges after the send
GATES_BAD := $(GATES_WORK)/bad_logs
RTL_LOGS = $(wildcard $(GATES_WORK)/rtl/runs/*.log)
cut_after_release = awk -v keep=$(2) '/^E/ { if ($$3 == "0") low = 1; else if (low) { low = 0; released++ } \
	if (released == $(1)) kept++ } kept > keep { exit } { print } END { print "F 0" }'

check-gates-requirements-broken:
	@test -f $(GATES_WORK)/rtl/runs/core_reset_6p666.log || { echo 'gate_check: FAIL no RTL gate logs'; exit 1; }
	@mkdir -p $(GATES_BAD)
	! scripts/gate_check --judge $(filter-out %/retune_7p518.log %/retune_6p666.log %/freeze_7p518.log \
		%/freeze_6p666.log,$(RTL_LOGS)) > $(GATES_BAD)/no_mask_freeze.txt
	grep -m 1 '^gate_check: FAIL u_cg_h3 has no turn-off by a mask write checked at 7.518 ns' $(GATES_BAD)/no_mask_freeze.txt
	grep -m 1 '^gate_check: FAIL u_cg_h5_upd has no example of a freeze and a turn-off .* at 6.666 ns' $(GATES_BAD)/no_mask_freeze.txt
	$(call cut_after_release,2,150) $(GATES_WORK)/rtl/runs/clear_7p518.log > $(GATES_BAD)/clear_cut.log
	! scripts/gate_check --judge $(GATES_BAD)/clear_cut.log > $(GATES_BAD)/clear_cut.txt
	grep -m 1 '^gate_check: FAIL u_cg_out has no reset request checked' $(GATES_BAD)/clear_cut.txt
	awk '/^R/ && $$3 == "1" { up = 1 } /^R/ && $$3 == "0" && up { exit } { print } END { print "F 0" }' \
		$(GATES_WORK)/rtl/runs/core_reset_6p666.log > $(GATES_BAD)/ring_free.log
	! scripts/gate_check --judge $(GATES_BAD)/ring_free.log > $(GATES_BAD)/ring_free.txt
	grep -m 1 '^gate_check: FAIL u_cg_h5 has no .*ring_reset request checked' $(GATES_BAD)/ring_free.txt
	sed 's/^H workload /H workload_frozen /' $(GATES_WORK)/rtl/runs/workload_7p518.log > $(GATES_BAD)/not_frozen.log
	! scripts/gate_check --judge $(GATES_BAD)/not_frozen.log > $(GATES_BAD)/not_frozen.txt
	grep -m 1 '^gate_check: FAIL u_cg_h3_upd has no freeze request checked' $(GATES_BAD)/not_frozen.txt
	! scripts/gate_check --judge $(GATES_WORK)/rtl/runs/core_reset_6p666.log --pending-edge 60 \
		> $(GATES_BAD)/late_resend.txt
	grep -m 1 '^gate_check: FAIL resend after the core reset at .* after boundary 32' $(GATES_BAD)/late_resend.txt
	@echo 'gate_check: the five bad sets of gate logs failed, as they must'

# The RTL check and the broken copies run on every landing, the final netlist with the other own checks
ci: check-gates-rtl check-gates-broken check-gates-requirements-broken
checks: check-gates check-gates-synth
