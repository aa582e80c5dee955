# Proofs at the unit boundary for the mutants of release 4.0 that no test catches, each on the RTL as
# committed and on a mutant copy that the script writes into the build folder

FORMAL_OUT ?= $(if $(BUILD),$(BUILD),build)/formal

FORMAL_MODELS := formal/sg13g2_slgcp_1.sv formal/ram_2p_free.sv
FORMAL_CANCELLER := $(addprefix rtl/,hre_reset_sync.sv hre_seq.sv hre_seq_canceller.sv hre_gated_register.sv \
	hre_clock_gate.sv hre_canceller.sv hre_tap_window.sv hre_ram_2p.sv hre_lms.sv hre_fir.sv hre_cmac.sv) \
	formal/h3_env.sv $(FORMAL_MODELS)
FORMAL_FIFO := $(addprefix rtl/,hre_reset_sync.sv hre_clock_gate.sv hre_sync.sv hre_async_fifo.sv) formal/sg13g2_slgcp_1.sv
FORMAL_FRONT_END := $(addprefix rtl/,hre_reset_sync.sv hre_seq.sv hre_seq_canceller.sv hre_gated_register.sv \
	hre_clock_gate.sv hre_sync.sv hre_async_fifo.sv hre_dc_remove.sv hre_fe.sv) formal/sg13g2_slgcp_1.sv

# Runs: configuration, harness sources and mutant. Proofs must pass and the broken runs must fail.
FORMAL_RUNS := fir_valid tap_window async_fifo fe_valid
FORMAL_BROKEN_RUNS := fir_valid_first fir_valid_low fir_valid_every_cycle fir_valid_reach tap_window_stuck \
	tap_window_reach tap_window_free_sample fir_valid_taps14 async_fifo_gray fe_valid_stuck fe_valid_every_cycle \
	fe_valid_reach fe_valid_update

formal_config_fir_valid := fir_valid
formal_files_fir_valid := formal/fir_valid.sv $(FORMAL_CANCELLER)
formal_mutant_fir_valid := fir_valid_stuck

formal_config_tap_window := tap_window
formal_files_tap_window := formal/tap_window.sv $(FORMAL_CANCELLER)
formal_mutant_tap_window := window_unreset

formal_config_async_fifo := async_fifo
formal_files_async_fifo := formal/async_fifo.sv $(FORMAL_FIFO)
formal_mutant_async_fifo := fifo_wr_bin_unreset

formal_config_fe_valid := fe_valid
formal_files_fe_valid := formal/fe_valid.sv $(FORMAL_FRONT_END)
formal_mutant_fe_valid := fe_valid_unreset

formal_config_fir_valid_first := fir_valid
formal_files_fir_valid_first := $(formal_files_fir_valid)
formal_mutant_fir_valid_first := fir_first_stuck

formal_config_fir_valid_low := fir_valid
formal_files_fir_valid_low := $(formal_files_fir_valid)
formal_mutant_fir_valid_low := fir_valid_stuck_low

# Survivor 3 itself, with the FIR's outputs compared in every cycle and not only with rep_valid
formal_config_fir_valid_every_cycle := fir_valid
formal_files_fir_valid_every_cycle := $(formal_files_fir_valid)
formal_mutant_fir_valid_every_cycle := fir_valid_stuck
formal_top_fir_valid_every_cycle := -G EVERY_CYCLE=1

# The replica strobe and the contribution flag are reached, so the proofs above compare something
formal_config_fir_valid_reach := fir_valid
formal_files_fir_valid_reach := $(formal_files_fir_valid)
formal_mutant_fir_valid_reach := fir_valid_stuck
formal_top_fir_valid_reach := -G REACH=1

formal_config_tap_window_reach := tap_window
formal_files_tap_window_reach := $(formal_files_tap_window)
formal_mutant_tap_window_reach := window_unreset
formal_top_tap_window_reach := -G REACH=1

# Survivor 3 itself at 14 taps, which the requirements allow but the design does not build
formal_config_fir_valid_taps14 := fir_valid
formal_files_fir_valid_taps14 := $(formal_files_fir_valid)
formal_mutant_fir_valid_taps14 := fir_valid_stuck
formal_top_fir_valid_taps14 := -G TAPS=14

# Survivor 10 itself, with running slots that carry no sample
formal_config_tap_window_free_sample := tap_window
formal_files_tap_window_free_sample := $(formal_files_tap_window)
formal_mutant_tap_window_free_sample := window_unreset
formal_top_tap_window_free_sample := -G FREE_SAMPLE=1

formal_config_tap_window_stuck := tap_window
formal_files_tap_window_stuck := $(formal_files_tap_window)
formal_mutant_tap_window_stuck := window_stuck

formal_config_async_fifo_gray := async_fifo
formal_files_async_fifo_gray := $(formal_files_async_fifo)
formal_mutant_async_fifo_gray := fifo_wr_gray_unreset

formal_config_fe_valid_stuck := fe_valid
formal_files_fe_valid_stuck := $(formal_files_fe_valid)
formal_mutant_fe_valid_stuck := fe_valid_stuck

formal_config_fe_valid_update := fe_valid
formal_files_fe_valid_update := $(formal_files_fe_valid)
formal_mutant_fe_valid_update := fe_update_stuck

# Survivor 16 itself, with x_valid compared in every cycle and not only where its users read it
formal_config_fe_valid_every_cycle := fe_valid
formal_files_fe_valid_every_cycle := $(formal_files_fe_valid)
formal_mutant_fe_valid_every_cycle := fe_valid_unreset
formal_top_fe_valid_every_cycle := -G EVERY_CYCLE=1

# A sample slot raises x_valid in cycle 2, so the proof above compares it somewhere
formal_config_fe_valid_reach := fe_valid_reach
formal_files_fe_valid_reach := $(formal_files_fe_valid)
formal_mutant_fe_valid_reach := fe_valid_unreset
formal_top_fe_valid_reach := -G REACH=1

# Counterexamples deeper than the 256-cycle coefficient clear are replayed in the simulator, because z3 took
# over ten minutes to replay one of 639 steps. The shallow ones are replayed with z3. The simulator writes a
# memory cell wrongly after the flow's clock conversion, so a run that it replays must hold no memory cell.
# The solver's time on these deep traces differs from run to run (47 s to over 900 s for fe_valid_reach in
# run record release-13), so two solver runs go side by side, the first trace ends both, and the time-out
# is 1800 s.
FORMAL_SIM_WITNESS := fir_valid_low fir_valid_reach tap_window_stuck tap_window_reach tap_window_free_sample \
	fir_valid_taps14 fe_valid_reach

.PHONY: formal formal-broken formal-always
# The runs go side by side whatever the caller's -j, since one solver takes one thread (two in a run that the
# simulator replays) and a run alone takes up to a few minutes. Each run keeps its own three job slots and
# does not join make's job server: a solver run that the other one's trace ends does not give its slot back,
# and three runs of two solvers each then waited on each other for good (make -j 3, no process running).
FORMAL_JOBS ?= 4
FORMAL_PROOFS := $(foreach run,$(FORMAL_RUNS),$(FORMAL_OUT)/$(run)/result)
FORMAL_BROKEN := $(foreach run,$(FORMAL_BROKEN_RUNS),$(FORMAL_OUT)/$(run)/result)

formal:
	$(MAKE) --no-print-directory -j $(FORMAL_JOBS) $(FORMAL_PROOFS)
	@cat $(FORMAL_PROOFS)
	@! grep -v ' proved ' $(FORMAL_PROOFS) > /dev/null

formal-broken:
	$(MAKE) --no-print-directory -j $(FORMAL_JOBS) $(FORMAL_BROKEN)
	@cat $(FORMAL_BROKEN)
	@! grep -v ' failed as it must ' $(FORMAL_BROKEN) > /dev/null

# One run: the mutant copy, the configuration with its files, then the solver and its one result line.
# A run without a verdict (time-out, error) gives a line that fails both targets.
$(FORMAL_OUT)/%/result: formal-always
	rm -rf $(@D) && mkdir -p $(@D)
	python3 formal/mutate.py $(formal_mutant_$*) $(@D)/mutant.sv
	{ sed -e 's/^read_slang /read_slang $(formal_top_$*) /' \
	    $(if $(filter $*,$(FORMAL_SIM_WITNESS)),-e 's/^aigsmt z3$$/vcd_sim on/' -e 's/^timeout 900$$/timeout 1800/' \
	      -e 's/^abc pdr$$/abc pdr\nabc pdr/' -e '/^stat$$/i select -assert-none t:$$mem t:$$mem_v2') \
	    formal/$(formal_config_$*).sby; \
	  echo '[files]'; \
	  for file in $(formal_files_$*); do echo "$(abspath .)/$$file"; done; \
	  echo "mutant.sv $(abspath $(@D))/mutant.sv"; } > $(@D)/run.sby
	$(if $(filter $*,$(FORMAL_SIM_WITNESS)),test "$$(grep -cx -e 'vcd_sim on' -e 'timeout 1800' -e 'abc pdr' \
	  $(@D)/run.sby)" = 4 || { echo "formal: $(@D)/run.sby lacks the simulator's replay settings"; exit 1; })
	env -u MAKEFLAGS -u MFLAGS sby -j 3 -f -d $(@D)/work $(@D)/run.sby > $(@D)/sby.log 2>&1; echo $$? > $(@D)/rc
	python3 formal/result.py $* $(@D) $(if $(filter $*,$(FORMAL_BROKEN_RUNS)),--must-fail) > $(@D)/result.new
	mv $(@D)/result.new $@

# The proofs run on every landing, the runs that must fail with the other own checks of make signoff
ci: formal
checks-seen-to-fail: formal-broken
