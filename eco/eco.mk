# ECO 2 on the routed 2.0 layout: the clipped flag in STATUS and the REVISION register, in metal alone

ECO := build/eco2
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LAYOUT := $(ECO)/8_eco2.odb
ECO_PARASITICS := build/signoff/hre_eco2/parasitics

.PHONY: eco2-sources eco2-synth eco2-layout eco2-views eco2-clock-report eco2-handoff eco2-checks eco2-function \
	eco2-bench-four-state eco2-model-check eco2-picture

eco2-sources: $(ECO_SRC)/applied
eco2-synth: $(ECO)/synth/$(TOP).v
eco2-layout: $(ECO)/8_eco2.gds
eco2-views: $(ECO)/views/$(TOP).lef
eco2-clock-report: $(ECO)/clock_report.txt

# Patched sources
# A copy of the sources, patched anew whenever the patches or the sources change. The design description of the copy
# names the patched files.
$(ECO)/stamp/sources: FORCE
	$(call hash,$@,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/* model/*.py tests/cases/*) design.json,)

$(ECO_SRC)/applied: $(ECO)/stamp/sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json; d = json.load(open("$(ECO_SRC)/design.json")); \
		d["files"] = ["$(ECO_SRC)/" + f for f in d["files"]]; \
		d["bench"]["files"] = ["$(ECO_SRC)/" + f for f in d["bench"]["files"]]; \
		d["model"] = "$(ECO_SRC)/" + d["model"]; \
		json.dump(d, open("$(ECO)/design.json", "w"), indent=2)'
	touch $@

# Synthesis of the patched RTL follows the RTL patch alone. The layout change does not read it: it is the reference
# that the equivalence check holds the changed layout to.
$(ECO)/stamp/synth: FORCE
	$(call hash,$@,eco/rtl.patch $(RTL_FILES) $(SDC_FUNC) $(SYNTH_INPUTS),$(TAPS))

# The layout change follows the 2.0 layout, its own script and the list of cells.
$(ECO)/stamp/layout: $(BUILD)/stamp/eco FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/eco2.tcl eco/eco2_cells.tcl $(SDC_FUNC) $(SDC_SHIFT),)

include tools/eco.mk

$(ECO)/8_eco2.def $(ECO)/8_eco2.v: $(ECO)/8_eco2.odb ;

# GDS, as for the 2.0 layout
$(ECO)/%.gds: $(ECO)/%.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_.*' QT_QPA_PLATFORM=offscreen klayout -zz \
		-rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
		> $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Clock report with the new register named
ECO_NEW_SINKS = $(shell sed -n 's/^clipped \([^ ]*\) .*/\1/p' $(ECO)/8_eco2.changes.txt)

$(ECO)/clock_report.txt: CLOCK_LAYOUT = $(ECO_LAYOUT)
$(ECO)/clock_report.txt: $(ECO_LAYOUT) scripts/clock_report.tcl $(SDC_FUNC)
	CLOCK_NEW_SINKS='$(ECO_NEW_SINKS)' $(CLOCK_RUN) > $@.log 2>&1; status=$$?; sed -n '/^clk_core at/,$$p' $@.log > $@; \
		cat $@; exit $$status

# Hand-off of the changed layout
eco2-handoff: $(ECO)/8_eco2.gds eco2-clock-report
	$(MAKE) handoff-layout HANDOFF_SOURCE=eco2-views VIEW_LAYOUT=$(ECO_LAYOUT) VIEWS_DIR=$(ECO)/views \
		HANDOFF=$(ECO)/handoff HANDOFF_WORK=$(ECO)/handoff_checks SPARES_USED=$(ECO)/spares_used.txt
	SPARE_LAYOUT=$(ECO_LAYOUT) SPARES_USED=$(ECO)/spares_used.txt SPARE_LIST=$(ECO)/handoff_checks/spares_all.tsv \
		SPARE_LEFT_LIST=$(ECO)/handoff/$(TOP)_spares_left.tsv SPARE_USED_LIST=$(ECO)/handoff/$(TOP)_spares_used.tsv \
		$(CHECK_LAYOUT) scripts/spare_use.tcl > $(ECO)/handoff_checks/spare_use.log 2>&1 \
		|| { tail -20 $(ECO)/handoff_checks/spare_use.log; exit 1; }
	grep '^spare_use:' $(ECO)/handoff_checks/spare_use.log
	$(MAKE) handoff-mask-layers handoff-mask-layers-broken MASK_BEFORE=$(BUILD)/7_eco.gds MASK_AFTER=$(ECO)/8_eco2.gds \
		MASK_LIST=$(ECO)/handoff/$(TOP)_mask_layers.tsv MASK_WORK=$(ECO)/handoff_checks

# Own checks of the changed layout. The scan chains, the four-state run and the floorplan check read the spares that
# the change took into use. RTL_FILES stays as it is in the sub-make, since the 2.0 stages hash it.
eco2-checks: $(ECO)/8_eco2.gds eco2-clock-report
	$(MAKE) check-scan-shift check-idle-power check-tm2-spacing CHECKS=$(ECO)/checks FINAL_NETLIST=$(ECO)/8_eco2.v \
		FINAL_DEF=$(ECO)/8_eco2.def FINAL_GDS=$(ECO)/8_eco2.gds FINAL_LAYOUT=$(ECO_LAYOUT) \
		SIGNOFF_PARASITICS=$(ECO_PARASITICS) IDLE_DESIGN=$(ECO)/design.json SPARES_USED=$(ECO)/spares_used.txt \
		SCAN_CHAINS=$(ECO)/scan_chains.txt
	$(XPROP) --work $(ECO)/checks/xprop_rtl $(ECO_RTL_FILES)
	$(XPROP) --work $(ECO)/checks/xprop_netlist --netlist $(ECO)/8_eco2.v
	$(MAKE) check-floorplan PLACED_DEF=$(ECO)/8_eco2.def SPARES_USED=$(ECO)/spares_used.txt \
		CHECK_SPARE_LIST=$(BUILD)/spares.tsv

# Sign-off of the patched sources alone: lock, design description, testbench, coverage and mutants
eco2-function: eco2-sources
	signoff run signoff/hre_eco2.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/eco2_function

# The patched testbench on the patched RTL in the four-state simulator
eco2-bench-four-state: eco2-sources
	$(MAKE) bench-four-state BENCH_RTL="$(ECO_RTL_FILES)" BENCH_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))" \
		BENCH_JSON=$(ECO)/design.json BENCH_DIR=$(ECO)/bench

# The patched reference model's self-checks
eco2-model-check: eco2-sources
	cd $(ECO_SRC) && python3 model/test_model.py

# Picture of the changed layout, with the spares that it took into use in a colour of their own
eco2-picture: $(ECO)/8_eco2.def scripts/picture.py
	klayout -zz -rd layout_def=$< -rd lefs="$(LAYOUT_LEFS)" -rd picture=doc/layout.png -rd threads=$(THREADS) \
		-rd spares_used=$(ECO)/spares_used.txt -r scripts/picture.py > $(ECO)/layout_picture.log 2>&1 \
		|| { tail -20 $(ECO)/layout_picture.log; exit 1; }
	grep '^picture:' $(ECO)/layout_picture.log
