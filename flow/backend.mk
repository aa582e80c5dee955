# Stages after placement: clock tree, routing, final layout, timing ECO, sizing recovery and views

.PHONY: cts route final views eco recover clock-report clock-report-tightened backend
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.gds $(BUILD)/6_final.png
views: $(BUILD)/views/$(TOP).lef
eco: $(BUILD)/7_eco.odb
recover: $(BUILD)/8_recover.gds $(BUILD)/8_recover.png
backend: recover views clock-report clock-report-tightened

# Sign-off's SPEF of each corner for the ECO, once it has run on the final layout (for example
# build/signoff/hre/parasitics/slow_1p08V_125C.spef). The views and the clock report read the layout after the sizing
# recovery, which is the one handed off.
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=
VIEW_LAYOUT ?= $(BUILD)/8_recover.odb
CLOCK_LAYOUT ?= $(BUILD)/8_recover.odb
CLOCK_SPEF ?=

# Each grade's name and periods, for the views of both grades, and each grade's clock report
VIEW_GRADES = $(foreach grade,$(GRADES),$(grade) $(call grade_core,$(grade)) $(call grade_adc,$(grade)))
CLOCK_REPORTS := $(foreach grade,$(GRADES),$(BUILD)/clock_report_$(grade).txt)

$(BUILD)/stamp/cts: $(BUILD)/stamp/spares FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/cts.tcl $(SDC_FUNC),)

$(BUILD)/stamp/route: $(BUILD)/stamp/cts FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/route.tcl $(SDC_FUNC),)

$(BUILD)/stamp/final: $(BUILD)/stamp/route FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/finish.tcl,)

$(BUILD)/stamp/views: $(BUILD)/stamp/final FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/views.tcl $(SDC_FUNC) $(SDC_SHIFT),$(VIEW_LAYOUT) $(VIEW_GRADES))

$(BUILD)/stamp/eco: $(BUILD)/stamp/final FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/eco.tcl $(SDC_FUNC) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST),)

$(BUILD)/stamp/recover: $(BUILD)/stamp/eco FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/recover.tcl $(SDC_FUNC) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST),)

include tools/backend.mk

# Insertion delay, skew and trunk report of clk_core at each grade, read with that grade's constraints
clock-report: $(CLOCK_REPORTS)
	@grep -H -E '^(Speed grade|Insertion delay|Skew|PASS|FAIL)' $^

$(CLOCK_REPORTS): $(BUILD)/clock_report_%.txt: $(CLOCK_LAYOUT) scripts/clock_report.tcl $(SDC_FUNC)
	$(call grade_periods,$*) $(CLOCK_RUN) > $@.log 2>&1; status=$$?; \
		{ echo "Speed grade $* MHz: clk_core $(call grade_core,$*) ns, clk_adc $(call grade_adc,$*) ns"; \
		sed -n '/^clk_core at/,$$p' $@.log; } > $@.new; cat $@.new; test $$status -eq 0 && mv $@.new $@

# Each stage writes its DEF and netlist beside its database.
$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb ;
$(BUILD)/7_eco.def $(BUILD)/7_eco.v: $(BUILD)/7_eco.odb ;
$(BUILD)/8_recover.def $(BUILD)/8_recover.v: $(BUILD)/8_recover.odb ;

# GDS
# KLayout reads the DEF with the layout's own LEF files, given by absolute path in a copy of the kit's technology
# file, and merges the cells' and the RAMs' GDS. The RAMs' GDS holds bit-cell frame cells that are empty in the kit
# itself, so those alone may stay empty.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach ram,$(RAM_CELLS),$(KIT_REF)/sg13g2_sram/lef/$(ram).lef)
LAYOUT_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach ram,$(RAM_CELLS),$(KIT_REF)/sg13g2_sram/gds/$(ram).gds)

$(BUILD)/klayout.lyt: $(KIT_KLAYOUT)/sg13g2.lyt
	@mkdir -p $(dir $@)
	sed -e 's#<map-file>sg13g2.map</map-file>#<map-file>$(KIT_KLAYOUT)/sg13g2.map</map-file>#' \
		-e 's#<lef-files></lef-files>#$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(lef)</lef-files>)#' $< > $@

$(BUILD)/%.gds: $(BUILD)/%.def $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_.*' QT_QPA_PLATFORM=offscreen klayout -zz \
		-rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(LAYOUT_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
		> $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Picture
$(BUILD)/%.png: $(BUILD)/%.def flow/hre/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit \
		flow/hre/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Floorplan picture for the README, cells coloured by unit and the clk_core trunk drawn over them
.PHONY: picture
picture: doc/layout.png

doc/layout.png: $(BUILD)/8_recover.def scripts/picture.py
	klayout -zz -rd layout_def=$< -rd lefs="$(LAYOUT_LEFS)" -rd picture=$@ -rd threads=$(THREADS) \
		-r scripts/picture.py > $(BUILD)/layout_picture.log 2>&1 || { tail -20 $(BUILD)/layout_picture.log; exit 1; }
	grep '^picture:' $(BUILD)/layout_picture.log
