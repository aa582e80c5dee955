# Survivor 3: u_h3.u_fir.mac_valid[1] stuck at 1
[options]
mode prove
multiclock on
aigsmt z3
timeout 900

[engines]
abc pdr

[script]
read_slang --top fir_valid_check fir_valid.sv h3_env.sv mutant.sv sg13g2_slgcp_1.sv ram_2p_free.sv hre_reset_sync.sv hre_seq.sv hre_seq_canceller.sv hre_gated_register.sv hre_clock_gate.sv hre_canceller.sv hre_tap_window.sv hre_ram_2p.sv hre_lms.sv hre_fir.sv hre_cmac.sv
prep -flatten -top fir_valid_check
# Registers that the mutant cannot reach merge into one, so both copies share them and those
# without a reset start alike
opt_merge -share_all
opt_clean
# The pair sums are shared, as the select shows, and left free in every step
select -assert-count 0 c:*u_fir_mutant.pair_*
cutpoint w:u_env.u_h3.u_fir.pair_i w:u_env.u_h3.u_fir.pair_q
opt_clean
stat
