# Own checks of the final layout, beside sign-off

include tools/checks.mk

CHECKS := build/checks
CHECK_THREADS ?= 4
FINAL_NETLIST ?= $(BUILD)/8_recover.v
FINAL_DEF ?= $(BUILD)/8_recover.def
FINAL_GDS ?= $(BUILD)/8_recover.gds
FINAL_LAYOUT ?= $(BUILD)/8_recover.odb
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SIGNOFF_PARASITICS ?= build/signoff/hre/parasitics
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

KIT_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach ram,$(RAM_CELLS),$(KIT_REF)/sg13g2_sram/verilog/$(ram).v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The layout's own technology and cell views, with which its DEF can be read
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach ram,$(RAM_CELLS),$(KIT_REF)/sg13g2_sram/lef/$(ram).lef)
corner_libs = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
	$(foreach ram,$(RAM_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(ram)_$(1).lib)

# Idle power and the clock report are checked at each grade. Scan shift, the four-state runs, TopMetal2 spacing and the
# floorplan check do not depend on the clock periods and run once for both.
IDLE_POWER_CHECKS := $(addprefix check-idle-power-,$(GRADES))

.PHONY: checks checks-seen-to-fail ir-feeds check-scan-shift check-scan-shift-broken check-xprop check-xprop-rtl \
	check-xprop-broken check-idle-power $(IDLE_POWER_CHECKS) check-idle-power-tight check-idle-power-broken \
	check-tm2-spacing check-tm2-spacing-bad check-clock-slew check-clock-slew-broken

checks: clock-report check-scan-shift check-xprop check-idle-power check-tm2-spacing check-clock-slew
checks-seen-to-fail: check-scan-shift-broken check-xprop-broken check-idle-power-tight check-idle-power-broken \
	check-tm2-spacing-bad check-clock-slew-broken

# Scan shift
SCAN_SHIFT = scripts/scan_shift --models $(KIT_MODELS) --simulator '$(CHECK_SIM)'

check-scan-shift:
	$(SCAN_SHIFT) --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS)/scan_shift
	@echo 'scan_shift: the chains shift on scan_clk alone, so this result serves both speed grades'

# One scan input of a chain tied to scan_en, so the chain shifts in ones. The spares' scan inputs sit on tie nets and
# are passed over.
check-scan-shift-broken:
	mkdir -p $(CHECKS)/scan_shift_broken
	perl -0pe 's/\.SCD\((?!spare_)[^)]*\)/.SCD(scan_en)/' $(FINAL_NETLIST) > $(CHECKS)/scan_shift_broken/hre.v
	! cmp -s $(FINAL_NETLIST) $(CHECKS)/scan_shift_broken/hre.v
	! $(SCAN_SHIFT) --netlist $(CHECKS)/scan_shift_broken/hre.v --chains $(SCAN_CHAINS) \
		--work $(CHECKS)/scan_shift_broken > $(CHECKS)/scan_shift_broken/result.txt
	cat $(CHECKS)/scan_shift_broken/result.txt
	grep -q '^scan_shift: FAIL .*broken' $(CHECKS)/scan_shift_broken/result.txt

# Unknown control outputs after reset
XPROP = scripts/xprop --models $(KIT_MODELS) --simulator '$(CHECK_SIM)'

check-xprop-rtl:
	$(XPROP) --work $(CHECKS)/xprop_rtl $(RTL_FILES)

check-xprop: check-xprop-rtl
	$(XPROP) --work $(CHECKS)/xprop_netlist --netlist $(FINAL_NETLIST)
	@echo 'xprop: the runs have no delays, so the RTL and netlist results serve both speed grades'

# The sequencer's front-end gate enable loses its reset
check-xprop-broken:
	rm -rf $(CHECKS)/xprop_broken && mkdir -p $(CHECKS)/xprop_broken/rtl
	cp $(RTL_FILES) $(CHECKS)/xprop_broken/rtl/
	sed -i '/^ *en_fe <= 1.b[01];$$/d' $(CHECKS)/xprop_broken/rtl/hre_seq.sv
	! cmp -s rtl/hre_seq.sv $(CHECKS)/xprop_broken/rtl/hre_seq.sv
	! $(XPROP) --work $(CHECKS)/xprop_broken $(addprefix $(CHECKS)/xprop_broken/,$(RTL_FILES)) \
		> $(CHECKS)/xprop_broken/result.txt
	cat $(CHECKS)/xprop_broken/result.txt
	grep -q '^xprop: FAIL .*en_fe' $(CHECKS)/xprop_broken/result.txt

# Parasitics for power
# Sign-off's extraction serves when it has run. Otherwise we extract the final DEF once at nominal RC.
OWN_SPEF := $(CHECKS)/parasitics/hre.spef
spef_for = $(if $(wildcard $(SIGNOFF_PARASITICS)/$(1).spef),$(SIGNOFF_PARASITICS)/$(1).spef,$(OWN_SPEF))
IDLE_SPEFS := $(call spef_for,slow_1p08V_125C) $(call spef_for,typ_1p20V_25C)

$(OWN_SPEF): $(FINAL_DEF)
	mkdir -p $(dir $@)
	EXTRACT_DEF=$(FINAL_DEF) EXTRACT_LEFS='$(LAYOUT_LEFS)' EXTRACT_SPEF=$@ \
		EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		openroad -no_splash -exit -threads $(CHECK_THREADS) scripts/extract_spef.tcl > $(dir $@)extract.log 2>&1 \
		|| { tail -20 $(dir $@)extract.log; exit 1; }

# Idle power against the workload's, at each grade
# The testbench runs at the grade's period from the grade's design description, and the power analysis reads the
# constraints with the grade's periods, so both the activity and the clock frequency follow the grade.
IDLE_POWER = scripts/idle_power --netlist $(FINAL_NETLIST) --models $(KIT_MODELS) \
	--simulator '$(CHECK_SIM)' --activity-simulator '$(CHECK_SIM_ACTIVITY)' \
	--spef slow=$(call spef_for,slow_1p08V_125C) --spef typical=$(call spef_for,typ_1p20V_25C) \
	--libs 'slow=$(call corner_libs,slow_1p08V_125C)' --libs 'typical=$(call corner_libs,typ_1p20V_25C)' \
	--lefs $(LAYOUT_LEFS) --sdc $(SDC_FUNC) --threads $(CHECK_THREADS)
idle_power_at = $(call grade_periods,$(1)) $(IDLE_POWER) --design $(call grade_design,$(1))

check-idle-power: $(IDLE_POWER_CHECKS)

$(IDLE_POWER_CHECKS): check-idle-power-%: $(filter $(OWN_SPEF),$(IDLE_SPEFS))
	mkdir -p $(CHECKS)/idle_power_$*
	echo "Speed grade $* MHz: clk_core $(call grade_core,$*) ns, clk_adc $(call grade_adc,$*) ns," \
		"testbench from $(call grade_design,$*)" > $(CHECKS)/idle_power_$*.txt
	$(call idle_power_at,$*) --work $(CHECKS)/idle_power_$* >> $(CHECKS)/idle_power_$*.txt; status=$$?; \
		cat $(CHECKS)/idle_power_$*.txt; exit $$status

# Once at the grade that the layout is closed at
check-idle-power-tight: $(filter $(OWN_SPEF),$(IDLE_SPEFS))
	mkdir -p $(CHECKS)/idle_power_tight
	! $(call idle_power_at,$(CLOSING_GRADE)) --work $(CHECKS)/idle_power_tight --target-pct 1 \
		> $(CHECKS)/idle_power_tight/result.txt
	cat $(CHECKS)/idle_power_tight/result.txt
	grep -q '^idle_power: FAIL .*(target 1%)' $(CHECKS)/idle_power_tight/result.txt

# Two netlists that the script must refuse: one without the output gate, and one whose H3 update gate is always
# enabled, so that the frozen workload run has no frozen window. A third run counts the workload run's outputs from
# time 0, so that they no longer match the frozen run's over its window.
IDLE_POWER_BROKEN := $(CHECKS)/idle_power_broken

check-idle-power-broken: $(filter $(OWN_SPEF),$(IDLE_SPEFS))
	mkdir -p $(IDLE_POWER_BROKEN)
	sed 's/\\u_cg_out\.u_icg /\\u_cg_spare.u_icg /' $(FINAL_NETLIST) > $(IDLE_POWER_BROKEN)/no_gate.v
	! cmp -s $(FINAL_NETLIST) $(IDLE_POWER_BROKEN)/no_gate.v
	! $(call idle_power_at,$(CLOSING_GRADE)) --netlist $(IDLE_POWER_BROKEN)/no_gate.v \
		--work $(IDLE_POWER_BROKEN)/no_gate > $(IDLE_POWER_BROKEN)/no_gate.txt
	cat $(IDLE_POWER_BROKEN)/no_gate.txt
	grep -q '^idle_power: FAIL 5 of the 6 regional gates .*missing: u_cg_out' $(IDLE_POWER_BROKEN)/no_gate.txt
	perl -0pe 's/(\\u_cg_h3_upd\.u_icg\s*\(\.GATE\()[^)]*\)/$${1}1'"'"'b1)/' $(FINAL_NETLIST) \
		> $(IDLE_POWER_BROKEN)/never_frozen.v
	! cmp -s $(FINAL_NETLIST) $(IDLE_POWER_BROKEN)/never_frozen.v
	! $(call idle_power_at,$(CLOSING_GRADE)) --netlist $(IDLE_POWER_BROKEN)/never_frozen.v \
		--work $(IDLE_POWER_BROKEN)/never_frozen > $(IDLE_POWER_BROKEN)/never_frozen.txt
	cat $(IDLE_POWER_BROKEN)/never_frozen.txt
	grep -q '^idle_power: FAIL no frozen window in the workload_frozen run' $(IDLE_POWER_BROKEN)/never_frozen.txt
	printf '%s\n' '#!/bin/sh' 'first=1' 'for word do' '  shift' \
		'  if [ $$first = 1 ] && [ "$$word" = "+test=workload" ]; then set -- "$$@" +count_from_ns=0; first=0; fi' \
		'  set -- "$$@" "$$word"' 'done' 'exec "$$@"' > $(IDLE_POWER_BROKEN)/count_from_start
	chmod +x $(IDLE_POWER_BROKEN)/count_from_start
	! $(call idle_power_at,$(CLOSING_GRADE)) --work $(IDLE_POWER_BROKEN)/count_from_start.work \
		--activity-simulator '$(IDLE_POWER_BROKEN)/count_from_start $(CHECK_SIM_ACTIVITY)' \
		> $(IDLE_POWER_BROKEN)/count_from_start.txt
	cat $(IDLE_POWER_BROKEN)/count_from_start.txt
	grep -q '^idle_power: FAIL the workload run gives outputs 1 to' $(IDLE_POWER_BROKEN)/count_from_start.txt

# Supply feed points for static IR drop
# The top level's TopMetal2 straps, as the integration notes give them
TM2_PITCH_UM ?= 100
TM2_WIDTH_UM ?= 10
TM2_VDD_OFFSET_UM ?= 25
TM2_VSS_OFFSET_UM ?= 75

ir-feeds:
	mkdir -p $(CHECKS)
	IR_LAYOUT=$(FINAL_LAYOUT) IR_LEFS='$(LAYOUT_LEFS)' IR_OUT=signoff/hre.power.toml IR_PITCH=$(TM2_PITCH_UM) \
		IR_WIDTH=$(TM2_WIDTH_UM) IR_VDD_OFFSET=$(TM2_VDD_OFFSET_UM) IR_VSS_OFFSET=$(TM2_VSS_OFFSET_UM) \
		$(CHECK_LAYOUT) scripts/ir_feeds.tcl > $(CHECKS)/ir_feeds.log 2>&1 || { tail -20 $(CHECKS)/ir_feeds.log; exit 1; }
	grep '^ir_feeds:' $(CHECKS)/ir_feeds.log

# TopMetal2 spacing
check-tm2-spacing:
	mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) scripts/tm2_spacing $(FINAL_GDS) --top hre --report $(CHECKS)/tm2_spacing.txt
	@echo 'tm2_spacing: the layout is one, so this result serves both speed grades'

check-tm2-spacing-bad:
	mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) tests/cases/tm2_bad.py $(CHECKS)/tm2_bad.gds
	! $(KLAYOUT_PYTHON) scripts/tm2_spacing $(CHECKS)/tm2_bad.gds > $(CHECKS)/tm2_bad.txt
	cat $(CHECKS)/tm2_bad.txt
	grep -q '^tm2_spacing: FAIL 1 violations' $(CHECKS)/tm2_bad.txt

# Clock slew at every pin of the clock networks
# One session for each corner, mode and grade, because the timer reports at a pin the worst slew of all the modes and
# corners that it holds. Shift runs on scan_clk alone, so its run at each corner serves both grades.
CLOCK_SLEW := $(CHECKS)/clock_slew
CLOCK_SLEW_LAYOUT ?= $(FINAL_LAYOUT)
CLOCK_SLEW_SDC_func ?= $(SDC_FUNC)
CLOCK_SLEW_SDC_shift ?= $(SDC_SHIFT)
CLOCK_SLEW_TAG_slow := slow_1p08V_125C
CLOCK_SLEW_TAG_typ := typ_1p20V_25C
CLOCK_SLEW_TAG_fast := fast_1p32V_m40C
CLOCK_SLEW_RUNS := $(foreach corner,slow typ fast,$(addprefix $(corner)_func_,$(GRADES)) $(corner)_shift)
CLOCK_SLEW_REPORTS := $(foreach run,$(CLOCK_SLEW_RUNS),$(CLOCK_SLEW)/$(run).txt)

# Sign-off's extraction of each corner where it has run, else our own with its capacitance scaled as sign-off scales
# that corner
SPEF_SCALE_slow_1p08V_125C := 1.12
SPEF_SCALE_typ_1p20V_25C := 1
SPEF_SCALE_fast_1p32V_m40C := 0.88
slew_spef_for = $(if $(wildcard $(SIGNOFF_PARASITICS)/$(1).spef),$(SIGNOFF_PARASITICS)/$(1).spef,$(CHECKS)/parasitics/hre_$(1).spef)
CLOCK_SLEW_SPEFS := $(foreach corner,slow typ fast,$(call slew_spef_for,$(CLOCK_SLEW_TAG_$(corner))))

$(CHECKS)/parasitics/hre_%.spef: $(OWN_SPEF)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@.new
	grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@.new
	mv $@.new $@

# Arguments: run (corner_mode_grade, or corner_shift), layout, pin table, and constraints if not the mode's own
clock_slew_at = $(call clock_slew_words,$(subst _, ,$(1)),$(2),$(3),$(4))
clock_slew_words = $(if $(word 3,$(1)),$(call grade_periods,$(word 3,$(1)))) CLOCK_SLEW_LAYOUT=$(2) \
	CLOCK_SLEW_CORNER=$(word 1,$(1)) CLOCK_SLEW_MODE=$(word 2,$(1)) CLOCK_SLEW_GRADE=$(word 3,$(1)) \
	CLOCK_SLEW_SDC=$(or $(strip $(4)),$(CLOCK_SLEW_SDC_$(word 2,$(1)))) \
	CLOCK_SLEW_SPEF=$(call slew_spef_for,$(CLOCK_SLEW_TAG_$(word 1,$(1)))) CLOCK_SLEW_PINS=$(3) \
	$(CHECK_LAYOUT) scripts/clock_slew.tcl

# Each run keeps its exit status beside its report, so that every run is reported before the verdict.
$(CLOCK_SLEW_REPORTS): $(CLOCK_SLEW)/%.txt: $(filter $(CHECKS)/parasitics/%,$(CLOCK_SLEW_SPEFS)) FORCE
	mkdir -p $(CLOCK_SLEW)
	$(call clock_slew_at,$*,$(CLOCK_SLEW_LAYOUT),$(CLOCK_SLEW)/$*.tsv) > $@.log 2>&1; echo $$? > $@.status
	sed -n '/^\(slow\|typ\|fast\) .* pins, worst\|^clock_slew: /,$$p' $@.log > $@

check-clock-slew: $(CLOCK_SLEW_REPORTS)
	cat $^ > $(CHECKS)/clock_slew.txt
	@grep -h '^\(slow\|typ\|fast\) .* pins, worst ' $^
	@failed=""; for run in $(CLOCK_SLEW_RUNS); do \
		report=$(CLOCK_SLEW)/$$run.txt; \
		if ! grep -q '^clock_slew: PASS' $$report || [ "$$(cat $$report.status)" != 0 ]; then \
			failed="$$failed $$run"; grep -h '^clock_slew: FAIL' $$report || tail -5 $$report.log; \
		fi; \
	done; \
	echo 'clock_slew: each shift run serves both speed grades, and every report is in $(CHECKS)/clock_slew.txt'; \
	if [ -n "$$failed" ]; then echo "clock_slew: FAIL$$failed"; exit 1; fi; \
	echo 'clock_slew: PASS $(words $(CLOCK_SLEW_RUNS)) runs, every clock pin within its limit'

# The most loaded leaf buffer of clk_core swapped for sg13g2_buf_1 must be named in the verdict, and constraints
# without a clock-path limit must be refused.
CLOCK_SLEW_BROKEN := $(CHECKS)/clock_slew_broken

check-clock-slew-broken: $(filter $(CHECKS)/parasitics/%,$(CLOCK_SLEW_SPEFS))
	rm -rf $(CLOCK_SLEW_BROKEN) && mkdir -p $(CLOCK_SLEW_BROKEN)
	BAD_LAYOUT_IN=$(CLOCK_SLEW_LAYOUT) BAD_LAYOUT_OUT=$(CLOCK_SLEW_BROKEN)/hre.odb \
		BAD_LAYOUT_PINS=$(CLOCK_SLEW_BROKEN)/pins.txt $(CHECK_LAYOUT) tests/cases/clock_slew_bad.tcl \
		> $(CLOCK_SLEW_BROKEN)/bad.log 2>&1 || { tail -20 $(CLOCK_SLEW_BROKEN)/bad.log; exit 1; }
	grep '^clock_slew_bad:' $(CLOCK_SLEW_BROKEN)/bad.log
	! $(call clock_slew_at,slow_func_$(CLOSING_GRADE),$(CLOCK_SLEW_BROKEN)/hre.odb,$(CLOCK_SLEW_BROKEN)/leaf.tsv) \
		> $(CLOCK_SLEW_BROKEN)/leaf.log 2>&1
	grep '^clock_slew: FAIL' $(CLOCK_SLEW_BROKEN)/leaf.log | grep -F -f $(CLOCK_SLEW_BROKEN)/pins.txt
	grep -v 'set_max_transition' $(CLOCK_SLEW_SDC_func) > $(CLOCK_SLEW_BROKEN)/no_limit.sdc
	! cmp -s $(CLOCK_SLEW_SDC_func) $(CLOCK_SLEW_BROKEN)/no_limit.sdc
	! $(call clock_slew_at,slow_func_$(CLOSING_GRADE),$(CLOCK_SLEW_LAYOUT),$(CLOCK_SLEW_BROKEN)/no_limit.tsv,\
		$(CLOCK_SLEW_BROKEN)/no_limit.sdc) > $(CLOCK_SLEW_BROKEN)/no_limit.log 2>&1
	grep '^clock_slew: FAIL .*no clock-path transition limit' $(CLOCK_SLEW_BROKEN)/no_limit.log
