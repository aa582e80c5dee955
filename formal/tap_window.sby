# Survivor 10: u_h3.u_window.g_window[13].u_sample.g_slice[0].slice_q never reset
[options]
mode prove
multiclock on
aigsmt z3
timeout 900

[engines]
abc pdr

[script]
read_slang --top tap_window_check tap_window.sv h3_env.sv mutant.sv sg13g2_slgcp_1.sv ram_2p_free.sv hre_reset_sync.sv hre_seq.sv hre_seq_canceller.sv hre_gated_register.sv hre_clock_gate.sv hre_canceller.sv hre_tap_window.sv hre_ram_2p.sv hre_lms.sv hre_fir.sv hre_cmac.sv
prep -flatten -top tap_window_check
# Registers that the mutant cannot reach merge into one, so both copies share them and those
# without a reset start alike
opt_merge -share_all
opt_clean
stat
