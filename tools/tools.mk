# Command lines of the synthesis, layout and equivalence tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

KIT_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach ram,$(RAM_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(ram)_slow_1p08V_125C.lib)

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk
EQUIVALENCE_INPUTS := tools/eqcheck_job.tcl tools/tools.mk

SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dllr* sg13g2_dlh* sg13g2_antennanp

export KIT_REF RAM_CELLS THREADS TOP TAPS

# Synthesis
$(BUILD)/synth/$(TOP).v: $(BUILD)/stamp/synth
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	SYNTH_DIR=$(BUILD)/synth SYNTH_DONT_USE='$(SYNTH_DONT_USE)' RTL_FILES='$(RTL_FILES)' SDC_FUNC=$(SDC_FUNC) \
		$(GATESYN) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(BUILD)/synth/synth.log

# Layout stages
LAYOUT_RUN = BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth/$(TOP).v $(LAYPNR) -threads $(THREADS) -exit

$(BUILD)/floorplan.odb: $(BUILD)/stamp/floorplan | $(BUILD)/synth/$(TOP).v
	$(LAYOUT_RUN) flow/hre/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	grep -E '^(floorplan|scan):' $(BUILD)/floorplan.log

$(BUILD)/place.odb: $(BUILD)/stamp/place | $(BUILD)/floorplan.odb
	$(LAYOUT_RUN) flow/hre/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	STAGE_DB=$(BUILD)/place.odb STAGE_SDC=$(SDC_SHIFT) $(LAYOUT_RUN) flow/hre/constraints.tcl \
		> $(BUILD)/place.shift.log 2>&1 || { tail -20 $(BUILD)/place.shift.log; exit 1; }
	grep -E '^worst slack|^tns' $(BUILD)/place.log

# Equivalence of the placed netlist with its spare cells and the RTL, scan held off
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below.
EQ_DIR = $(realpath $(BUILD))/equivalence
EQ_WALL_S ?= 1200

$(BUILD)/equivalence/pass: $(BUILD)/stamp/equivalence | $(BUILD)/spares.odb
	rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/in
	cp -r $(BUILD)/synth/stages $(BUILD)/equivalence/in/stages
	$(GATESYN) ref --top $(TOP) -G TAPS=$(TAPS) $(foreach lib,$(KIT_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(BUILD)/equivalence/in/findings.txt -o $(BUILD)/equivalence/in/ref.v $(RTL_FILES) \
		> $(BUILD)/equivalence/ref.log 2>&1 || { tail -20 $(BUILD)/equivalence/ref.log; exit 1; }
	EQ_LIBS='$(KIT_LIBS)' EQ_CLOCKS='clk_core clk_adc clk_ring' EQ_WALL_S=$(EQ_WALL_S) \
		tclsh tools/eqcheck_job.tcl $(BUILD)/spares.v $(BUILD)/equivalence
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
		test $$status -eq 0 && touch pass

# Cell counts by unit, from a second synthesis that keeps the unit modules apart
UNIT_MODULES := hre_canceller hre_out hre_fe hre_seq hre_ring
.PHONY: unit-cells
unit-cells: $(BUILD)/synth_units/$(TOP).v
	python3 scripts/count_cells.py $< $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(BUILD)/synth_units/$(TOP).v: $(BUILD)/stamp/synth
	rm -rf $(BUILD)/synth_units && mkdir -p $(BUILD)/synth_units
	SYNTH_DIR=$(BUILD)/synth_units SYNTH_KEEP='$(UNIT_MODULES)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
		RTL_FILES='$(RTL_FILES)' SDC_FUNC=$(SDC_FUNC) $(GATESYN) tools/synth.tcl > $(BUILD)/synth_units/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth_units/synth.log; exit 1; }
