# Hand-off views for chip integration, and the check of each against the routed layout

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_checks
VIEWS_DIR := $(BUILD)/views
VIEW_BASE = $(basename $(VIEW_LAYOUT))
VIEW_CORNERS := slow typ fast
HANDOFF_SOURCE ?= backend
CELL_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds

# Timing model of each grade and corner, named GRADE-CORNER
MODEL_CHECKS := $(foreach grade,$(GRADES),$(foreach corner,$(VIEW_CORNERS),handoff-model-$(grade)-$(corner)))
stem_grade = $(word 1,$(subst -, ,$(1)))
stem_corner = $(word 2,$(subst -, ,$(1)))

.PHONY: handoff-layout handoff-views handoff-checks handoff-checks-seen-to-fail $(MODEL_CHECKS) handoff-grades \
	handoff-trunk-slow handoff-trunk-fast handoff-lef handoff-lef-boundary handoff-scan handoff-gds handoff-model-broken \
	handoff-model-mixed handoff-sdc-broken handoff-spef-broken handoff-lef-broken handoff-lef-boundary-broken \
	handoff-scan-broken handoff-gds-broken handoff-spares handoff-spares-broken lef-boundary-reference

# Hand-off of one layout
handoff-layout: handoff-checks handoff-checks-seen-to-fail
	@echo "hand-off in $(HANDOFF), every check passed"
	ls $(HANDOFF)

# The views follow the layout that they are made from, and the constraints of both modes.
$(VIEWS_DIR)/$(TOP).lef: $(VIEW_LAYOUT) $(SDC_SHIFT)

# One layout serves both grades: GDS, LEF, netlist, STIL and SPEF are written once, and each grade has its own
# Liberty and constraints, with the grade in their names.
handoff-views: $(HANDOFF_SOURCE)
	rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF)/reports $(HANDOFF_WORK)
	cp $(VIEW_BASE).gds $(HANDOFF)/$(TOP).gds
	cp $(VIEW_BASE).v $(HANDOFF)/$(TOP).v
	cp $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_scan.stil $(HANDOFF)/
	for corner in $(VIEW_CORNERS); do \
		cp $(VIEWS_DIR)/$(TOP)_$$corner.spef $(HANDOFF)/ || exit 1; \
		for grade in $(GRADES); do \
			cp $(VIEWS_DIR)/$(TOP)_$${grade}_$$corner.lib $(VIEWS_DIR)/$(TOP)_$${grade}_func_$$corner.sdc \
				$(VIEWS_DIR)/$(TOP)_$${grade}_shift_$$corner.sdc $(HANDOFF)/ || exit 1; \
		done; \
	done

handoff-checks: $(MODEL_CHECKS) handoff-grades handoff-trunk-slow handoff-trunk-fast handoff-lef handoff-lef-boundary \
	handoff-scan handoff-gds handoff-spares

handoff-checks-seen-to-fail: handoff-model-broken handoff-model-mixed handoff-sdc-broken handoff-spef-broken \
	handoff-lef-broken handoff-lef-boundary-broken handoff-scan-broken handoff-gds-broken handoff-spares-broken

# Timing model of each grade and corner against the routed block, under that grade's hand-off constraints of the
# corner. The parasitics of the corner serve both grades.
model_run = MODEL_GRADE=$(1) MODEL_CORNER=$(2) MODEL_SDC=$(HANDOFF)/$(TOP)_$(1)_func_$(2).sdc \
	MODEL_FIGURES=$(HANDOFF_WORK)/model_$(1)_$(2).block.tsv

$(MODEL_CHECKS): handoff-model-%: handoff-views
	MODEL_ROLE=block $(call model_run,$(call stem_grade,$*),$(call stem_corner,$*)) \
		MODEL_SHIFT_SDC=$(HANDOFF)/$(TOP)_$(call stem_grade,$*)_shift_$(call stem_corner,$*).sdc \
		MODEL_SPEF=$(HANDOFF)/$(TOP)_$(call stem_corner,$*).spef MODEL_LAYOUT=$(VIEW_LAYOUT) \
		$(CHECK_LAYOUT) scripts/check_timing_model.tcl > $(HANDOFF_WORK)/model_$*.block.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/model_$*.block.log; exit 1; }
	grep '^timing_model:' $(HANDOFF_WORK)/model_$*.block.log
	MODEL_ROLE=model $(call model_run,$(call stem_grade,$*),$(call stem_corner,$*)) \
		MODEL_LIB=$(HANDOFF)/$(TOP)_$(call stem_grade,$*)_$(call stem_corner,$*).lib \
		MODEL_REPORT=$(HANDOFF)/reports/model_$(call stem_grade,$*)_$(call stem_corner,$*).txt \
		$(CHECK_LAYOUT) scripts/check_timing_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
		|| { tail -40 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	sed -n '/^Timing model/,$$p' $(HANDOFF_WORK)/model_$*.log

# Both grades side by side: periods, files and each model's clk_core minimum period
grade_files = $(TOP)_$(1)_CORNER.lib, $(TOP)_$(1)_func_CORNER.sdc and $(TOP)_$(1)_shift_CORNER.sdc

handoff-grades: $(MODEL_CHECKS)
	{ echo "$(TOP) hand-off of $(notdir $(VIEW_LAYOUT)) at two speed grades"; \
		$(foreach grade,$(GRADES),echo "  $(grade) MHz: clk_core $(call grade_core,$(grade)) ns," \
			"clk_adc $(call grade_adc,$(grade)) ns, $(call grade_files,$(grade))";) \
		echo "The layout is one, so $(TOP).gds, $(TOP).lef, $(TOP).v, $(TOP)_scan.stil, the parasitics"; \
		echo "$(TOP)_CORNER.spef, the trunk reports and the spare-cell list serve both grades."; \
		echo "Minimum period of clk_core in each model, against the grade's period (ns)"; \
		for grade in $(GRADES); do for corner in $(VIEW_CORNERS); do \
			sed -n "s/^Speed grade /  $$corner corner, /p" $(HANDOFF)/reports/model_$${grade}_$$corner.txt; \
		done; done; } > $(HANDOFF)/reports/speed_grades.txt
	cat $(HANDOFF)/reports/speed_grades.txt

# One arc of the 150 MHz slow model changed: the first value of dem_i[0]'s first table
BROKEN_LIB := $(TOP)_150_slow.lib

handoff-model-broken: handoff-model-150-slow
	sed '/pin("dem_i\[0\]")/,/values(/ s/values("[0-9]/values("9/' $(HANDOFF)/$(BROKEN_LIB) \
		> $(HANDOFF_WORK)/broken_$(BROKEN_LIB)
	! cmp -s $(HANDOFF)/$(BROKEN_LIB) $(HANDOFF_WORK)/broken_$(BROKEN_LIB)
	! MODEL_ROLE=model $(call model_run,150,slow) MODEL_LIB=$(HANDOFF_WORK)/broken_$(BROKEN_LIB) \
		MODEL_REPORT=$(HANDOFF_WORK)/model_broken.txt $(CHECK_LAYOUT) scripts/check_timing_model.tcl \
		> $(HANDOFF_WORK)/model_broken.log 2>&1
	grep -E '^  dem_i\[0\]|^timing_model: FAIL' $(HANDOFF_WORK)/model_broken.log

# The 133 MHz slow model checked with the 150 MHz slow constraints
handoff-model-mixed: handoff-model-150-slow handoff-model-133-slow
	! MODEL_ROLE=model $(call model_run,150,slow) MODEL_LIB=$(HANDOFF)/$(TOP)_133_slow.lib \
		MODEL_REPORT=$(HANDOFF_WORK)/model_mixed.txt $(CHECK_LAYOUT) scripts/check_timing_model.tcl \
		> $(HANDOFF_WORK)/model_mixed.log 2>&1
	grep '^timing_model: FAIL .*was not timed with' $(HANDOFF_WORK)/model_mixed.log

# The block's side of the model check on a broken copy of the 150 MHz slow constraints or the slow parasitics
BROKEN_SDC := $(TOP)_150_func_slow.sdc
block_run = MODEL_ROLE=block MODEL_CORNER=slow MODEL_SHIFT_SDC=$(HANDOFF)/$(TOP)_150_shift_slow.sdc \
	MODEL_LAYOUT=$(VIEW_LAYOUT) MODEL_FIGURES=$(HANDOFF_WORK)/broken.block.tsv \
	$(CHECK_LAYOUT) scripts/check_timing_model.tcl

# A wrong clk_core arrival in the constraints
handoff-sdc-broken: handoff-views
	sed 's/^set clk_core_arrival .*/set clk_core_arrival 9.9999/' $(HANDOFF)/$(BROKEN_SDC) \
		> $(HANDOFF_WORK)/broken_$(BROKEN_SDC)
	! cmp -s $(HANDOFF)/$(BROKEN_SDC) $(HANDOFF_WORK)/broken_$(BROKEN_SDC)
	! MODEL_SDC=$(HANDOFF_WORK)/broken_$(BROKEN_SDC) MODEL_SPEF=$(HANDOFF)/$(TOP)_slow.spef $(block_run) \
		> $(HANDOFF_WORK)/sdc_broken.log 2>&1
	grep '^timing_model: FAIL' $(HANDOFF_WORK)/sdc_broken.log

# The slow parasitics without their estimate mark, and without their first net
handoff-spef-broken: handoff-views
	sed '2d' $(HANDOFF)/$(TOP)_slow.spef > $(HANDOFF_WORK)/$(TOP)_slow_unmarked.spef
	! MODEL_SDC=$(HANDOFF)/$(BROKEN_SDC) MODEL_SPEF=$(HANDOFF_WORK)/$(TOP)_slow_unmarked.spef $(block_run) \
		> $(HANDOFF_WORK)/spef_unmarked.log 2>&1
	grep '^timing_model: FAIL' $(HANDOFF_WORK)/spef_unmarked.log
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip { print }' \
		$(HANDOFF)/$(TOP)_slow.spef > $(HANDOFF_WORK)/$(TOP)_slow_short.spef
	! MODEL_SDC=$(HANDOFF)/$(BROKEN_SDC) MODEL_SPEF=$(HANDOFF_WORK)/$(TOP)_slow_short.spef $(block_run) \
		> $(HANDOFF_WORK)/spef_short.log 2>&1
	grep -E '^  no parasitics|^timing_model: FAIL' $(HANDOFF_WORK)/spef_short.log
	rm -f $(HANDOFF_WORK)/$(TOP)_slow_unmarked.spef $(HANDOFF_WORK)/$(TOP)_slow_short.spef

# Trunk report at the slow and the fast corner, from the clk_core pin. Latencies do not depend on the period, so the
# report is read with the constraints of the grade that the layout is closed at and serves both.
$(foreach corner,slow fast,handoff-trunk-$(corner)): handoff-trunk-%: handoff-views
	CLOCK_CORNER=$* CLOCK_REPORT_LAYOUT=$(VIEW_LAYOUT) \
		CLOCK_REPORT_SDC=$(HANDOFF)/$(TOP)_$(CLOSING_GRADE)_func_$*.sdc CLOCK_REPORT_SPEF=$(HANDOFF)/$(TOP)_$*.spef \
		$(CHECK_LAYOUT) scripts/clock_report.tcl > $(HANDOFF_WORK)/trunk_$*.log 2>&1; status=$$?; \
		{ echo "Both speed grades: the latencies do not depend on the clock periods"; \
		sed -n '/^clk_core at/,$$p' $(HANDOFF_WORK)/trunk_$*.log; } > $(HANDOFF)/$(TOP)_trunk_$*.txt; \
		cat $(HANDOFF)/$(TOP)_trunk_$*.txt; test $$status -eq 0 || { tail -5 $(HANDOFF_WORK)/trunk_$*.log; exit 1; }

# Abstract against the layout and the floorplan's pin script
handoff-lef: handoff-views
	LEF_FILE=$(HANDOFF)/$(TOP).lef LEF_LAYOUT=$(VIEW_LAYOUT) LEF_REPORT=$(HANDOFF)/reports/lef.txt \
		$(CHECK_LAYOUT) scripts/check_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || { tail -30 $(HANDOFF_WORK)/lef.log; exit 1; }
	sed -n '/^Abstract/,$$p' $(HANDOFF_WORK)/lef.log

# The first pin on Metal3 moved to Metal4
handoff-lef-broken: handoff-views
	sed '0,/^      LAYER Metal3 ;$$/s//      LAYER Metal4 ;/' $(HANDOFF)/$(TOP).lef > $(HANDOFF_WORK)/$(TOP)_broken.lef
	! cmp -s $(HANDOFF)/$(TOP).lef $(HANDOFF_WORK)/$(TOP)_broken.lef
	! LEF_FILE=$(HANDOFF_WORK)/$(TOP)_broken.lef LEF_LAYOUT=$(VIEW_LAYOUT) LEF_REPORT=$(HANDOFF_WORK)/lef_broken.txt \
		$(CHECK_LAYOUT) scripts/check_lef.tcl > $(HANDOFF_WORK)/lef_broken.log 2>&1
	grep -E '^  .*pin script puts|^lef: FAIL' $(HANDOFF_WORK)/lef_broken.log

# Boundary of the abstract against release 2.1's: size, outline, obstructions, pins and their order must be equal,
# and antenna figures are listed where they differ
LEF_BOUNDARY = python3 scripts/lef_boundary.py
LEF_REFERENCE := tests/cases/hre_2.1_boundary.txt

handoff-lef-boundary: handoff-views
	$(LEF_BOUNDARY) $(HANDOFF)/$(TOP).lef --compare $(LEF_REFERENCE) --report $(HANDOFF)/reports/lef_boundary.txt

# The first pin moved by one track along its edge
handoff-lef-boundary-broken: handoff-views
	awk '!done && $$1 == "RECT" { $$3 += 0.42; $$5 += 0.42; done = 1 } { print }' $(HANDOFF)/$(TOP).lef \
		> $(HANDOFF_WORK)/$(TOP)_moved_pin.lef
	! cmp -s $(HANDOFF)/$(TOP).lef $(HANDOFF_WORK)/$(TOP)_moved_pin.lef
	! $(LEF_BOUNDARY) $(HANDOFF_WORK)/$(TOP)_moved_pin.lef --compare $(LEF_REFERENCE) \
		--report $(HANDOFF_WORK)/lef_boundary_broken.txt > $(HANDOFF_WORK)/lef_boundary_broken.log
	grep -E '^  [-+] pin |^lef_boundary: FAIL' $(HANDOFF_WORK)/lef_boundary_broken.log

# The reference, written once from the LEF of release 2.1 (build/eco2/views/hre.lef of a make handoff at a6e4d6e)
LEF_REFERENCE_SOURCE ?= build/eco2/views/hre.lef

lef-boundary-reference:
	$(LEF_BOUNDARY) $(LEF_REFERENCE_SOURCE) --title 'release 2.1 (commit a6e4d6e)' > $(LEF_REFERENCE)

# Scan description against the netlist
scan_run = SCAN_NETLIST=$(HANDOFF)/$(TOP).v SCAN_LEFS='$(LAYOUT_LEFS)' SCAN_LIBS='$(KIT_LIBS)' \
	$(CHECK_LAYOUT) scripts/check_scan_chains.tcl

handoff-scan: handoff-views
	SCAN_STIL=$(HANDOFF)/$(TOP)_scan.stil $(scan_run) > $(HANDOFF_WORK)/scan.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/scan.log; exit 1; }
	grep '^scan_chains:' $(HANDOFF_WORK)/scan.log | tee $(HANDOFF)/reports/scan_chains.txt

# The first two cells of the first chain swapped
handoff-scan-broken: handoff-views
	awk '/ScanCells/ && !done { at = NR } at && NR == at + 1 { held = $$0; next } \
		at && NR == at + 2 { print; print held; done = 1; at = 0; next } { print }' \
		$(HANDOFF)/$(TOP)_scan.stil > $(HANDOFF_WORK)/$(TOP)_scan_broken.stil
	! cmp -s $(HANDOFF)/$(TOP)_scan.stil $(HANDOFF_WORK)/$(TOP)_scan_broken.stil
	! SCAN_STIL=$(HANDOFF_WORK)/$(TOP)_scan_broken.stil $(scan_run) > $(HANDOFF_WORK)/scan_broken.log 2>&1
	grep -E 'differs from the netlist|^scan_chains: FAIL' $(HANDOFF_WORK)/scan_broken.log

# GDS against the abstract's outline
GDS_CHECK = $(KLAYOUT_PYTHON) scripts/check_gds --lef $(HANDOFF)/$(TOP).lef --top $(TOP) --cells $(CELL_GDS)

handoff-gds: handoff-views
	$(GDS_CHECK) $(HANDOFF)/$(TOP).gds > $(HANDOFF)/reports/gds.txt || { cat $(HANDOFF)/reports/gds.txt; exit 1; }
	cat $(HANDOFF)/reports/gds.txt

# A Metal1 square in the middle of the notch
handoff-gds-broken: handoff-views
	$(KLAYOUT_PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(HANDOFF)/$(TOP).gds'); \
		layout.top_cell().shapes(layout.layer(8, 0)).insert(db.DBox(700, 300, 710, 310)); \
		layout.write('$(HANDOFF_WORK)/$(TOP)_broken.gds')"
	! $(GDS_CHECK) $(HANDOFF_WORK)/$(TOP)_broken.gds > $(HANDOFF_WORK)/gds_broken.txt
	cat $(HANDOFF_WORK)/gds_broken.txt
	grep -q '^gds: FAIL' $(HANDOFF_WORK)/gds_broken.txt

# Spare-cell list for the next metal change, against the list that the spare stage wrote: the final layout holds every
# spare with its cell and place
SPARE_STAGE_LIST := $(BUILD)/spares.tsv

handoff-spares: handoff-views
	SPARE_LAYOUT=$(VIEW_LAYOUT) SPARE_LIST=$(HANDOFF)/$(TOP)_spares.tsv $(CHECK_LAYOUT) scripts/spare_list.tcl \
		> $(HANDOFF_WORK)/spares.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spares.log; exit 1; }
	grep '^spare_list:' $(HANDOFF_WORK)/spares.log
	cmp $(HANDOFF)/$(TOP)_spares.tsv $(SPARE_STAGE_LIST)

# One spare moved by a site
handoff-spares-broken: handoff-spares
	awk -F '\t' 'BEGIN { OFS = FS } NR == 2 { $$4 = sprintf("%.3f", $$4 + 0.48) } { print }' \
		$(HANDOFF)/$(TOP)_spares.tsv > $(HANDOFF_WORK)/$(TOP)_spares_broken.tsv
	! cmp -s $(HANDOFF_WORK)/$(TOP)_spares_broken.tsv $(SPARE_STAGE_LIST)

# Mask layers of a metal-only change
# Each layer of the two GDS files is compared flat from the top cell. Only metal and via layers may differ.
MASK_BEFORE ?= $(BUILD)/8_recover.gds
MASK_AFTER ?= $(HANDOFF)/$(TOP).gds
MASK_LIST ?= $(HANDOFF)/reports/mask_layers.tsv
MASK_WORK ?= $(HANDOFF_WORK)
MASK_LAYERS = $(KLAYOUT_PYTHON) scripts/gds_layers.py --threads $(CHECK_THREADS) --top $(TOP)

.PHONY: handoff-mask-layers handoff-mask-layers-broken

handoff-mask-layers:
	$(MASK_LAYERS) $(MASK_BEFORE) $(MASK_AFTER) --out $(MASK_LIST)

# One GatPoly square added at the centre of a standard cell
handoff-mask-layers-broken:
	mkdir -p $(MASK_WORK)
	$(KLAYOUT_PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(MASK_BEFORE)'); \
		top = layout.cell('$(TOP)'); \
		centre = next(inst for inst in top.each_inst() if inst.cell.name.startswith('sg13g2_')).bbox().center(); \
		top.shapes(layout.layer(5, 0)).insert(db.Box(centre.x - 200, centre.y - 200, centre.x + 200, centre.y + 200)); \
		layout.write('$(MASK_WORK)/$(TOP)_base_broken.gds')"
	! $(MASK_LAYERS) $(MASK_BEFORE) $(MASK_WORK)/$(TOP)_base_broken.gds --out $(MASK_WORK)/mask_layers_broken.tsv \
		> $(MASK_WORK)/mask_layers_broken.txt
	cat $(MASK_WORK)/mask_layers_broken.txt
	grep -q '^gds_layers: FAIL .*GatPoly.drawing (5/0)' $(MASK_WORK)/mask_layers_broken.txt
