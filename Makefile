# Hairstreak-HRE, level hre

TOP := hre
BUILD := build/hre
THREADS ?= 8
TAPS ?= 16
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/hre_func.sdc
SDC_SHIFT := constraints/hre_shift.sdc
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
RAM_CELLS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
FLOW_SETUP := flow/hre/setup.tcl flow/hre/config.tcl $(FLOW_LIB)

.PHONY: all synth floorplan place spares early check-floorplan check-floorplan-broken ci-flow clean FORCE equivalence \
	ci model-check vectors-check signoff-function signoff handoff
all: backend

include tb/bench.mk
include tools/tools.mk
include flow/backend.mk
include scripts/checks.mk
include tools/simulation.mk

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
	$(call hash,$@,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_INPUTS),$(TAPS) $(RTL_FILES))

$(BUILD)/stamp/floorplan: $(BUILD)/stamp/synth FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/floorplan.tcl flow/hre/scan.tcl flow/hre/pins.tcl flow/hre/pdn.tcl $(SDC_FUNC),)

$(BUILD)/stamp/place: $(BUILD)/stamp/floorplan FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/place.tcl flow/hre/scan_stitch.tcl flow/hre/constraints.tcl $(SDC_FUNC) \
		$(SDC_SHIFT),)

$(BUILD)/stamp/spares: $(BUILD)/stamp/place FORCE
	$(call hash,$@,$< $(FLOW_SETUP) flow/hre/spares.tcl scripts/spare_list.tcl,)

$(BUILD)/stamp/equivalence: $(BUILD)/stamp/spares FORCE
	$(call hash,$@,$< $(EQUIVALENCE_INPUTS),$(EQ_WALL_S))

# Sign-off of the constraints on the placed layout with its spare cells
early: $(BUILD)/spares.odb
	signoff run signoff/hre.toml -j $(THREADS) --early $(BUILD)/spares.def --out $(BUILD)/signoff-early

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

# Everything that runs on every landing
ci: model-check bench-four-state signoff-function ci-flow

include flow/handoff.mk

# Hand-off in build/hre/handoff
handoff:
	$(MAKE) handoff-layout

# Whole sign-off of the routed layout, followed by the checks that the command does not make
signoff: handoff ir-feeds
	signoff run signoff/hre.toml -j $(THREADS) --out build/signoff/hre
	$(MAKE) checks checks-seen-to-fail
	$(MAKE) check-floorplan PLACED_DEF=$(BUILD)/7_eco.def
