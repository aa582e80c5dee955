# ECO 1 on the routed 1.0 layout: the demodulator sees only words of the current stream

ECO := build/eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco1-sources eco1-synth

eco1-sources: $(ECO_SRC)/applied
eco1-synth: $(ECO)/synth/$(TOP).v

# Patched sources
# A copy of the sources that the patches touch, patched anew whenever the patches or the sources change.
$(ECO)/stamp/sources: FORCE
	$(call hash,$@,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*) design.json,)

$(ECO_SRC)/applied: $(ECO)/stamp/sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("$(ECO_SRC)/design.json")); \
		d["files"] = ["$(ECO_SRC)/" + f for f in d["files"]]; \
		d["bench"]["files"] = ["$(ECO_SRC)/" + f for f in d["bench"]["files"]]; \
		json.dump(d, open("$(ECO)/design.json", "w"), indent=2)'
	touch $@

# Synthesis and the layout change follow the RTL patch alone, not the testbench's.
$(ECO)/stamp/synth: FORCE
	$(call hash,$@,eco/rtl.patch $(RTL_FILES) $(SDC_FUNC) $(SYNTH_INPUTS),$(TAPS))

include tools/eco.mk

# Cones of the new and changed registers, from the synthesized patched RTL
# The changed registers are those whose next state the patch rewrites. New registers are found by their names, and
# the equivalence check of the sign-off proves the list complete.
ECO_CHANGED := u_out.sample_q[0]$$_DFFE_PP0P_
ECO_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach ram,$(RAM_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(ram)_slow_1p08V_125C.lib)

$(ECO)/edits.tcl: $(ECO)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v scripts/eco_cones.py
	python3 scripts/eco_cones.py --netlist $(ECO)/synth/$(TOP).v --before $(BUILD)/synth/$(TOP).v \
		--liberty $(ECO_LIBERTY) --changed '$(ECO_CHANGED)' --out $@ > $(ECO)/edits.log || { cat $(ECO)/edits.log; exit 1; }
	head -1 $(ECO)/edits.log

# ECO stage on the routed 1.0 layout
.PHONY: eco1-layout
eco1-layout: $(ECO)/8_eco1.gds

$(ECO)/stamp/layout: $(ECO)/stamp/synth $(BUILD)/stamp/eco FORCE
	$(call hash,$@,$(filter-out FORCE,$^) $(FLOW_SETUP) flow/hre/eco1.tcl scripts/eco_cones.py $(SDC_FUNC) $(SDC_SHIFT),)

$(ECO)/8_eco1.def $(ECO)/8_eco1.v: $(ECO)/8_eco1.odb ;

# GDS and picture, as for the 1.0 layout
$(ECO)/%.gds: $(ECO)/%.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_.*' QT_QPA_PLATFORM=offscreen klayout -zz \
		-rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
		> $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Views, clock report and hand-off of the changed layout
ECO_LAYOUT := $(ECO)/8_eco1.odb
ECO_PARASITICS := build/signoff/hre_eco1/parasitics

.PHONY: eco1-views eco1-clock-report eco1-handoff eco1-checks
eco1-views: $(ECO)/views/$(TOP).lef
eco1-clock-report: $(ECO)/clock_report.txt

$(ECO)/clock_report.txt: CLOCK_LAYOUT = $(ECO_LAYOUT)
$(ECO)/clock_report.txt: $(ECO_LAYOUT) scripts/clock_report.tcl $(SDC_FUNC)
	$(CLOCK_RUN) > $@.log 2>&1; status=$$?; sed -n '/^clk_core at/,$$p' $@.log > $@; cat $@; exit $$status

eco1-handoff: $(ECO)/8_eco1.gds eco1-clock-report
	$(MAKE) handoff-layout HANDOFF_SOURCE=eco1-views VIEW_LAYOUT=$(ECO_LAYOUT) VIEWS_DIR=$(ECO)/views \
		HANDOFF=$(ECO)/handoff HANDOFF_WORK=$(ECO)/handoff_checks

# Own checks of the changed layout: the scan chains of 1.0 are unchanged, and the four-state run reads the patched
# RTL. RTL_FILES stays as it is in the sub-make, since the stages of 1.0 hash it.
eco1-checks: $(ECO)/8_eco1.gds eco1-clock-report
	$(MAKE) check-scan-shift check-idle-power check-tm2-spacing CHECKS=$(ECO)/checks FINAL_NETLIST=$(ECO)/8_eco1.v \
		FINAL_DEF=$(ECO)/8_eco1.def FINAL_GDS=$(ECO)/8_eco1.gds FINAL_LAYOUT=$(ECO_LAYOUT) \
		SIGNOFF_PARASITICS=$(ECO_PARASITICS) IDLE_DESIGN=$(ECO)/design.json
	$(XPROP) --work $(ECO)/checks/xprop_rtl $(ECO_RTL_FILES)
	$(XPROP) --work $(ECO)/checks/xprop_netlist --netlist $(ECO)/8_eco1.v
	CHECK_PLAIN_FLOPS='u_out.age_q*' $(MAKE) check-floorplan PLACED_DEF=$(ECO)/8_eco1.def
	! $(MAKE) check-floorplan PLACED_DEF=$(ECO)/8_eco1.def > $(ECO)/checks/floorplan_unlisted.log 2>&1
	grep 'FAIL  every flop is a scan flop' $(ECO)/checks/floorplan_unlisted.log

# Sign-off of the patched sources alone: lock, design description, testbench, coverage and mutants
.PHONY: eco1-function
eco1-function: eco1-sources
	signoff run signoff/hre_eco1.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/eco1_function

# The patched testbench on the patched RTL in the four-state simulator, as bench-four-state runs those of 1.0
.PHONY: eco1-bench-four-state
eco1-bench-four-state: eco1-sources
	$(MAKE) bench-four-state BENCH_RTL="$(ECO_RTL_FILES)" BENCH_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))" \
		BENCH_DIR=$(ECO)/bench

# README picture of the changed layout, drawn as for 1.0
.PHONY: eco1-picture
eco1-picture: $(ECO)/8_eco1.def scripts/picture.py
	klayout -zz -rd layout_def=$< -rd lefs="$(LAYOUT_LEFS)" -rd picture=doc/layout.png -rd threads=$(THREADS) \
		-r scripts/picture.py > $(ECO)/layout_picture.log 2>&1 || { tail -20 $(ECO)/layout_picture.log; exit 1; }
	grep '^picture:' $(ECO)/layout_picture.log
