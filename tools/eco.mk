# Command lines of the synthesis and layout tools for ECO 2

# Synthesis of the patched RTL, for comparison with the changed layout
$(ECO)/synth/$(TOP).v: $(ECO)/stamp/synth | $(ECO_SRC)/applied
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	SYNTH_DIR=$(ECO)/synth SYNTH_DONT_USE='$(SYNTH_DONT_USE)' RTL_FILES='$(ECO_RTL_FILES)' SDC_FUNC=$(SDC_FUNC) \
		$(GATESYN) tools/synth.tcl > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO)/synth/synth.log

# ECO stage on the routed 2.0 layout
$(ECO)/8_eco2.odb: $(ECO)/stamp/layout | $(BUILD)/7_eco.odb
	BUILD_DIR=$(ECO) ECO_START=$(BUILD)/7_eco.odb $(LAYPNR) -threads $(THREADS) -exit flow/hre/eco2.tcl \
		> $(ECO)/8_eco2.log 2>&1 || { tail -20 $(ECO)/8_eco2.log; exit 1; }
	grep -E '^eco2:|^worst slack|^tns' $(ECO)/8_eco2.log

# Views of the changed layout, one session a corner
$(ECO)/views/$(TOP).lef: $(ECO_LAYOUT) flow/hre/views.tcl $(SDC_FUNC) $(SDC_SHIFT)
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner VIEW_DB=$(ECO_LAYOUT) BUILD_DIR=$(ECO) $(LAYPNR) -threads $(THREADS) -exit flow/hre/views.tcl \
			> $(ECO)/views.$$corner.log 2>&1 || { tail -20 $(ECO)/views.$$corner.log; exit 1; }; \
	done
