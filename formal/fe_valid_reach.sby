# Survivor 16: a sample slot in the environment of the front-end proof, which must be reached
[options]
mode prove
multiclock on
aigsmt z3
timeout 900

[engines]
abc pdr

[script]
read_slang --top fe_valid_check fe_valid.sv mutant.sv sg13g2_slgcp_1.sv hre_reset_sync.sv hre_seq.sv hre_seq_canceller.sv hre_gated_register.sv hre_clock_gate.sv hre_sync.sv hre_async_fifo.sv hre_dc_remove.sv hre_fe.sv
prep -flatten -top fe_valid_check
# The simulator that replays this run's witness wrote the FIFO's memory cell in a step where the
# cell's own write enable was low, next to a write-side reset, so some witnesses did not replay
# (run record release-13). The memory is mapped to its word registers here, before the clock
# conversion; the solver's model gets the same logic from it after.
memory_map
# Nothing reads the mutant here
select -assert-count 0 c:*u_fe_mutant.*
stat
