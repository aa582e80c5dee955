# Survivor 31: u_fe.u_fifo.wr_bin_q never reset
[options]
mode prove
multiclock on
aigsmt z3
timeout 900

[engines]
abc pdr

[script]
read_slang --top async_fifo_check async_fifo.sv mutant.sv sg13g2_slgcp_1.sv hre_reset_sync.sv hre_clock_gate.sv hre_sync.sv hre_async_fifo.sv
prep -flatten -top async_fifo_check
# Registers that the mutant cannot reach merge into one, so both copies share them and those
# without a reset start alike
opt_merge -share_all
opt_clean
stat
