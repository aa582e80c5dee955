# Survivor 16: u_fe.x_valid never reset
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
# The outputs of the mutant's FIFO and DC removal are left free, and the harness ties them to
# the RTL copy's
cutpoint w:u_fe_mutant.u_fifo.writer_on w:u_fe_mutant.u_fifo.writer_ready w:u_fe_mutant.u_fifo.fill w:u_fe_mutant.u_fifo.overflow w:u_fe_mutant.u_fifo.rdata
cutpoint w:u_fe_mutant.g_dc*.u_dc.result
# Registers that the mutant cannot reach merge into one, so both copies share them and those
# without a reset start alike. The 23 free values of the cut stay apart, or they would merge into
# one and tie the RTL outputs to each other.
opt_merge -share_all t:$anyseq %n
select -assert-count 23 t:$anyseq
opt_clean
select -assert-count 0 c:*u_fe_mutant.u_fifo.* c:*u_fe_mutant.g_dc*
stat
