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
	check-tm2-spacing check-tm2-spacing-bad

checks: clock-report check-scan-shift check-xprop check-idle-power check-tm2-spacing
checks-seen-to-fail: check-scan-shift-broken check-xprop-broken check-idle-power-tight check-idle-power-broken \
	check-tm2-spacing-bad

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
# enabled, so that the freeze run has no frozen window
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
	grep -q '^idle_power: FAIL no frozen window' $(IDLE_POWER_BROKEN)/never_frozen.txt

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
