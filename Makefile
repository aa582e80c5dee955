# Hairstreak-HRE, level hre

TOP := hre
BUILD := build/hre
THREADS ?= 8
TAPS ?= 16
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# Speed grades
# The one layout is signed off at both grades. Each grade gives its clk_core and clk_adc periods (ns), its sign-off
# configuration and its design description, and scripts/check_grades.py holds those files to these figures.
GRADES := 133 150
GRADE_133 := 7.518 60.144 signoff/hre.toml design.json
GRADE_150 := 6.666 53.328 signoff/hre_150.toml design_150.json
grade_core = $(word 1,$(GRADE_$(1)))
grade_adc = $(word 2,$(GRADE_$(1)))
grade_config = $(word 3,$(GRADE_$(1)))
grade_design = $(word 4,$(GRADE_$(1)))
grade_name = $(basename $(notdir $(call grade_config,$(1))))
grade_periods = CORE_PERIOD=$(call grade_core,$(1)) ADC_PERIOD=$(call grade_adc,$(1))

# Speed grade that the layout is closed at: 150 MHz, so that the 133 MHz grade has margin
CLOSING_GRADE := 150
CORE_PERIOD ?= $(call grade_core,$(CLOSING_GRADE))
ADC_PERIOD ?= $(call grade_adc,$(CLOSING_GRADE))
export CORE_PERIOD ADC_PERIOD
SDC_FUNC := constraints/hre_func.sdc
SDC_SHIFT := constraints/hre_shift.sdc
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
RAM_CELLS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
FLOW_SETUP := flow/hre/setup.tcl flow/hre/config.tcl $(FLOW_LIB)

.PHONY: all synth floorplan place spares early check-floorplan check-floorplan-broken ci-flow clean FORCE equivalence \
	ci model-check vectors-check signoff-function signoff-function-150 signoff handoff check-grades check-grades-broken
all: backend

include tb/bench.mk
include tools/tools.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/gates.mk
include tools/simulation.mk
include formal/formal.mk

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
spares: $(BUILD)/spares.odb
equivalence: $(BUILD)/equivalence/pass

# Stages rerun when the content of their inputs changes. Each stamp holds a hash of its inputs, the stamp of the
# stage before included, and is rewritten only when that hash changes.
define hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1)) changed"; fi
endef

$(BUILD)/stamp/synth: FORCE
	$(call hash,$@,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_INPUTS),$(TAPS) $(RTL_FILES) $(CORE_PERIOD) $(ADC_PERIOD))

$(BUILD)/stamp/floorplan: $(BUILD)/stamp/synth FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/floorplan.tcl flow/hre/scan.tcl flow/hre/pins.tcl flow/hre/pdn.tcl $(SDC_FUNC),)

$(BUILD)/stamp/place: $(BUILD)/stamp/floorplan FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/place.tcl flow/hre/scan_stitch.tcl flow/hre/constraints.tcl $(SDC_FUNC) \
		$(SDC_SHIFT),)

$(BUILD)/stamp/spares: $(BUILD)/stamp/place FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/spares.tcl scripts/spare_list.tcl,)

$(BUILD)/stamp/equivalence: $(BUILD)/stamp/spares FORCE
	$(call hash,$@,$< $(EQUIVALENCE_INPUTS),$(EQ_WALL_S))

# Sign-off of the constraints on the placed layout with its spare cells, at each grade
EARLY_RUNS := $(addprefix early-,$(GRADES))
.PHONY: $(EARLY_RUNS)
early: $(EARLY_RUNS)

$(EARLY_RUNS): early-%: $(BUILD)/spares.odb
	signoff run $(call grade_config,$*) -j $(THREADS) -D build=$(BUILD) --early $(BUILD)/spares.def \
		--out $(BUILD)/signoff-early-$*

# Floorplan, scan and spare-cell targets on the placed layout, and once on a copy broken on purpose
PLACED_DEF ?= $(BUILD)/spares.def
check-floorplan: $(BUILD)/spares.odb
	CHECK_DEF=$(PLACED_DEF) openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan-broken: $(BUILD)/spares.odb
	python3 scripts/break_floorplan.py $(PLACED_DEF) $(BUILD)/broken.def
	! CHECK_DEF=$(BUILD)/broken.def openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl
	@echo 'floorplan check failed on the broken copy, as it must'

ci-flow: place spares equivalence early check-floorplan check-floorplan-broken

clean:
	rm -rf $(BUILD)

# Reference model self-checks, and the committed vectors against a fresh run of their generator
model-check:
	python3 model/test_model.py
	rm -rf $(BUILD)/vectors && mkdir -p $(BUILD)/vectors
	python3 model/gen_vectors.py --out $(BUILD)/vectors > $(BUILD)/vectors/gen.log
	cmp tests/cases/workload_adc.hex $(BUILD)/vectors/workload_adc.hex
	cmp tests/cases/workload_dem.hex $(BUILD)/vectors/workload_dem.hex

# Sign-off of the sources alone: lock, design description and testbench
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
signoff-function:
	signoff run signoff/hre.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/function

# The testbench at 150 MHz. Coverage and mutants belong to the RTL and run once, at 133 MHz above.
signoff-function-150:
	signoff run signoff/hre_150.toml -j $(THREADS) --only lock,design,bench --out build/signoff/function_150

# Both grades' configurations and design descriptions against the grade table, and once on a broken copy
GRADE_CHECK = python3 scripts/check_grades.py $(foreach grade,$(GRADES),--grade '$(grade) $(GRADE_$(grade))')

check-grades:
	$(GRADE_CHECK)

# The 150 MHz description with one testbench run left at the 133 MHz period
GRADES_BROKEN := $(BUILD)/grades_broken

check-grades-broken:
	mkdir -p $(GRADES_BROKEN)
	sed '0,/+period_ns=6.666"/s//+period_ns=7.518"/' design_150.json > $(GRADES_BROKEN)/design_150.json
	! cmp -s design_150.json $(GRADES_BROKEN)/design_150.json
	sed 's#^design = .*#design = "$(GRADES_BROKEN)/design_150.json"#' signoff/hre_150.toml > $(GRADES_BROKEN)/hre_150.toml
	! python3 scripts/check_grades.py --grade '133 $(GRADE_133)' \
		--grade '150 $(wordlist 1,2,$(GRADE_150)) $(GRADES_BROKEN)/hre_150.toml $(GRADES_BROKEN)/design_150.json' \
		> $(GRADES_BROKEN)/result.txt
	cat $(GRADES_BROKEN)/result.txt
	grep -q '^grades: FAIL .*workload' $(GRADES_BROKEN)/result.txt

# Everything that runs on every landing
ci: model-check check-grades check-grades-broken bench-four-state signoff-function signoff-function-150 ci-flow

include flow/handoff.mk

# Hand-off in build/hre/handoff
handoff:
	$(MAKE) handoff-layout

# Whole sign-off of the routed layout at each grade, one run after the other, then the checks that the command does
# not make. A failing step does not stop the next, and make fails at the end if any failed.
SIGNOFF_RUNS := $(addprefix signoff-,$(GRADES))
.PHONY: $(SIGNOFF_RUNS) signoff-steps check-floorplan-final check-layout-reference
signoff: handoff ir-feeds
	$(MAKE) -k signoff-steps

.NOTPARALLEL: signoff-steps
signoff-steps: $(SIGNOFF_RUNS) checks checks-seen-to-fail check-floorplan-final check-layout-reference

$(SIGNOFF_RUNS): signoff-%:
	signoff run $(call grade_config,$*) -j $(THREADS) -D build=$(BUILD) --out build/signoff/$(call grade_name,$*)

# The layout against the released one: the DEF byte for byte, the GDS but for the dates that the stream writer stamps.
# Then a moved DEF coordinate and a renamed GDS structure must fail, and new dates alone must pass.
LAYOUT_REFERENCE ?= tests/cases/layout_4.1.txt
LAYOUT_BAD := $(BUILD)/layout_bad

check-layout-reference:
	python3 scripts/layout_digest.py check $(LAYOUT_REFERENCE) $(BUILD)/8_recover.def $(BUILD)/8_recover.gds
	rm -rf $(LAYOUT_BAD) && mkdir -p $(LAYOUT_BAD)
	python3 tests/cases/layout_bad.py $(BUILD)/8_recover.def $(BUILD)/8_recover.gds $(LAYOUT_BAD)
	! python3 scripts/layout_digest.py check $(LAYOUT_REFERENCE) $(LAYOUT_BAD)/moved.def $(BUILD)/8_recover.gds
	! python3 scripts/layout_digest.py check $(LAYOUT_REFERENCE) $(BUILD)/8_recover.def $(LAYOUT_BAD)/renamed.gds
	python3 scripts/layout_digest.py check $(LAYOUT_REFERENCE) $(BUILD)/8_recover.def $(LAYOUT_BAD)/redated.gds
	@echo 'layout: the moved and renamed copies failed and the redated copy passed, as they must'

check-floorplan-final:
	$(MAKE) check-floorplan PLACED_DEF=$(BUILD)/8_recover.def
	@echo 'floorplan: the floorplan, scan and spare rules do not depend on the clock periods, so this serves both grades'
