// H3 canceller as hre wires it: sequencer, core reset synchronizer and both H3 gates on clk_core
module h3_env #(
  parameter int TAPS = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        fe_avail,
  input  logic        fe_marker,
  input  logic        fe_start,
  input  logic        fe_stopped,
  input  logic        fe_overflow,
  input  logic        out_clip,
  input  logic        x_valid,
  input  logic [23:0] x,
  input  logic        err_valid,
  input  logic        err_sign_i,
  input  logic        err_sign_q,
  output logic        core_rst_n,
  output logic        slot_start,
  output logic        contribute,
  output logic        adapt,
  output logic        rep_valid,
  output logic [20:0] rep_i,
  output logic [20:0] rep_q
);

  logic [2:0]  slot_cycle;
  logic [4:0]  band;
  logic [3:0]  mu;
  logic [4:0]  leak;
  logic        clear;
  logic [7:0]  clear_addr;
  logic        en_h3;
  logic        en_h3_upd;
  logic        clk_h3;
  logic        clk_h3_upd;

  hre_reset_sync u_rs_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  hre_seq #(
    .TAPS (TAPS)
  ) u_seq (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .fe_avail       (fe_avail),
    .fe_marker      (fe_marker),
    .fe_start       (fe_start),
    .fe_stopped     (fe_stopped),
    .fe_overflow    (fe_overflow),
    .out_clip       (out_clip),
    .slot_cycle     (slot_cycle),
    .fe_run         (),
    .fe_rd          (),
    .fe_restart     (),
    .dc_shift       (),
    .h3_slot_start  (slot_start),
    .h3_band        (band),
    .h3_contribute  (contribute),
    .h3_adapt       (adapt),
    .h5_slot_start  (),
    .h5_band        (),
    .h5_contribute  (),
    .h5_adapt       (),
    .lms_mu         (mu),
    .lms_leak       (leak),
    .out_slot_start (),
    .delay          (),
    .clear          (clear),
    .clear_addr     (clear_addr),
    .en_fe          (),
    .en_h3          (en_h3),
    .en_h5          (),
    .en_out         (),
    .en_h3_upd      (en_h3_upd),
    .en_h5_upd      (),
    .status         ()
  );

  hre_clock_gate u_cg_h3 (
    .clk     (clk_core),
    .enable  (en_h3),
    .scan_en (1'b0),
    .clk_out (clk_h3)
  );

  hre_clock_gate u_cg_h3_upd (
    .clk     (clk_core),
    .enable  (en_h3_upd),
    .scan_en (1'b0),
    .clk_out (clk_h3_upd)
  );

  hre_canceller #(
    .TAPS (TAPS)
  ) u_h3 (
    .clk        (clk_h3),
    .clk_upd    (clk_h3_upd),
    .rst_n      (core_rst_n),
    .scan_en    (1'b0),
    .slot_cycle (slot_cycle),
    .slot_start (slot_start),
    .band       (band),
    .contribute (contribute),
    .adapt      (adapt),
    .mu         (mu),
    .leak       (leak),
    .x_valid    (x_valid),
    .x          (x),
    .err_valid  (err_valid),
    .err_sign_i (err_sign_i),
    .err_sign_q (err_sign_q),
    .clear      (clear),
    .clear_addr (clear_addr),
    .rep_valid  (rep_valid),
    .rep_i      (rep_i),
    .rep_q      (rep_q)
  );

endmodule
