// Hairstreak-HRE harmonic-rejection enhancer, partition top
module hre #(
  parameter int TAPS = 16
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        adc_valid,
  input  logic [71:0] adc_data,

  output logic        dem_valid,
  output logic [13:0] dem_i,
  output logic [13:0] dem_q,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // Clock muxes
  logic clk_core_m;
  logic clk_adc_m;
  logic clk_ring_m;

  hre_clock_mux u_cm_core (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core_m)
  );

  hre_clock_mux u_cm_adc (
    .clk_func  (clk_adc),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_adc_m)
  );

  hre_clock_mux u_cm_ring (
    .clk_func  (clk_ring),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_ring_m)
  );

  // Reset synchronizers
  logic core_rst_n;
  logic adc_rst_n;
  logic ring_rst_n;

  hre_reset_sync u_rs_core (
    .clk       (clk_core_m),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  hre_reset_sync u_rs_adc (
    .clk       (clk_adc_m),
    .rst_in_n  (rst_adc_n),
    .scan_mode (scan_mode),
    .rst_out_n (adc_rst_n)
  );

  hre_reset_sync u_rs_ring (
    .clk       (clk_ring_m),
    .rst_in_n  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_n)
  );

  // Gate enables from the sequencer
  logic en_fe;
  logic en_h3;
  logic en_h5;
  logic en_out;
  logic en_h3_upd;
  logic en_h5_upd;

  // Regional and update clock gates, all fed from the trunk
  logic clk_fe_g;
  logic clk_h3_g;
  logic clk_h5_g;
  logic clk_out_g;
  logic clk_h3_upd_g;
  logic clk_h5_upd_g;

  hre_clock_gate u_cg_fe (
    .clk     (clk_core_m),
    .enable  (en_fe),
    .scan_en (scan_en),
    .clk_out (clk_fe_g)
  );

  hre_clock_gate u_cg_h3 (
    .clk     (clk_core_m),
    .enable  (en_h3),
    .scan_en (scan_en),
    .clk_out (clk_h3_g)
  );

  hre_clock_gate u_cg_h5 (
    .clk     (clk_core_m),
    .enable  (en_h5),
    .scan_en (scan_en),
    .clk_out (clk_h5_g)
  );

  hre_clock_gate u_cg_out (
    .clk     (clk_core_m),
    .enable  (en_out),
    .scan_en (scan_en),
    .clk_out (clk_out_g)
  );

  hre_clock_gate u_cg_h3_upd (
    .clk     (clk_core_m),
    .enable  (en_h3_upd),
    .scan_en (scan_en),
    .clk_out (clk_h3_upd_g)
  );

  hre_clock_gate u_cg_h5_upd (
    .clk     (clk_core_m),
    .enable  (en_h5_upd),
    .scan_en (scan_en),
    .clk_out (clk_h5_upd_g)
  );

  // Sequencer controls
  logic [2:0]  slot_cycle;
  logic        fe_run;
  logic        fe_rd;
  logic        fe_restart;
  logic [3:0]  dc_shift;
  logic        h3_slot_start;
  logic [4:0]  h3_band;
  logic        h3_contribute;
  logic        h3_adapt;
  logic        h5_slot_start;
  logic [4:0]  h5_band;
  logic        h5_contribute;
  logic        h5_adapt;
  logic [3:0]  lms_mu;
  logic [4:0]  lms_leak;
  logic        out_slot_start;
  logic [7:0]  delay;
  logic        clear;
  logic [7:0]  clear_addr;
  logic [7:0]  status;

  // Front-end results
  logic        fe_avail;
  logic        fe_marker;
  logic        fe_start;
  logic        fe_stopped;
  logic        fe_overflow;
  logic        x_valid;
  logic [23:0] x_w;
  logic [23:0] x_h3;
  logic [23:0] x_h5;

  // Replicas and error
  logic        h3_rep_valid;
  logic [20:0] h3_rep_i;
  logic [20:0] h3_rep_q;
  logic        h5_rep_valid;
  logic [20:0] h5_rep_i;
  logic [20:0] h5_rep_q;
  logic        err_valid;
  logic        err_sign_i;
  logic        err_sign_q;
  logic [31:0] err_power;
  logic        out_clip;

  // Register writes to the core
  logic        cfg_valid;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_data;

  hre_fe u_fe (
    .clk_adc     (clk_adc_m),
    .adc_rst_n   (adc_rst_n),
    .adc_valid   (adc_valid),
    .adc_data    (adc_data),
    .clk         (clk_fe_g),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .fe_run      (fe_run),
    .fe_rd       (fe_rd),
    .fe_restart  (fe_restart),
    .dc_shift    (dc_shift),
    .fe_avail    (fe_avail),
    .fe_marker   (fe_marker),
    .fe_start    (fe_start),
    .fe_stopped  (fe_stopped),
    .fe_overflow (fe_overflow),
    .x_valid     (x_valid),
    .x_w         (x_w),
    .x_h3        (x_h3),
    .x_h5        (x_h5)
  );

  hre_canceller #(
    .TAPS (TAPS)
  ) u_h3 (
    .clk        (clk_h3_g),
    .clk_upd    (clk_h3_upd_g),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .slot_cycle (slot_cycle),
    .slot_start (h3_slot_start),
    .band       (h3_band),
    .contribute (h3_contribute),
    .adapt      (h3_adapt),
    .mu         (lms_mu),
    .leak       (lms_leak),
    .x_valid    (x_valid),
    .x          (x_h3),
    .err_valid  (err_valid),
    .err_sign_i (err_sign_i),
    .err_sign_q (err_sign_q),
    .clear      (clear),
    .clear_addr (clear_addr),
    .rep_valid  (h3_rep_valid),
    .rep_i      (h3_rep_i),
    .rep_q      (h3_rep_q)
  );

  hre_canceller #(
    .TAPS (TAPS)
  ) u_h5 (
    .clk        (clk_h5_g),
    .clk_upd    (clk_h5_upd_g),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .slot_cycle (slot_cycle),
    .slot_start (h5_slot_start),
    .band       (h5_band),
    .contribute (h5_contribute),
    .adapt      (h5_adapt),
    .mu         (lms_mu),
    .leak       (lms_leak),
    .x_valid    (x_valid),
    .x          (x_h5),
    .err_valid  (err_valid),
    .err_sign_i (err_sign_i),
    .err_sign_q (err_sign_q),
    .clear      (clear),
    .clear_addr (clear_addr),
    .rep_valid  (h5_rep_valid),
    .rep_i      (h5_rep_i),
    .rep_q      (h5_rep_q)
  );

  hre_out u_out (
    .clk          (clk_out_g),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slot_cycle   (slot_cycle),
    .slot_start   (out_slot_start),
    .delay        (delay),
    .x_valid      (x_valid),
    .x_w          (x_w),
    .h3_rep_valid (h3_rep_valid),
    .h3_rep_i     (h3_rep_i),
    .h3_rep_q     (h3_rep_q),
    .h5_rep_valid (h5_rep_valid),
    .h5_rep_i     (h5_rep_i),
    .h5_rep_q     (h5_rep_q),
    .clear        (clear),
    .clear_addr   (clear_addr),
    .dem_valid    (dem_valid),
    .dem_i        (dem_i),
    .dem_q        (dem_q),
    .err_valid    (err_valid),
    .err_sign_i   (err_sign_i),
    .err_sign_q   (err_sign_q),
    .err_power    (err_power),
    .clip         (out_clip)
  );

  hre_seq #(
    .TAPS (TAPS)
  ) u_seq (
    .clk            (clk_core_m),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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
    .fe_run         (fe_run),
    .fe_rd          (fe_rd),
    .fe_restart     (fe_restart),
    .dc_shift       (dc_shift),
    .h3_slot_start  (h3_slot_start),
    .h3_band        (h3_band),
    .h3_contribute  (h3_contribute),
    .h3_adapt       (h3_adapt),
    .h5_slot_start  (h5_slot_start),
    .h5_band        (h5_band),
    .h5_contribute  (h5_contribute),
    .h5_adapt       (h5_adapt),
    .lms_mu         (lms_mu),
    .lms_leak       (lms_leak),
    .out_slot_start (out_slot_start),
    .delay          (delay),
    .clear          (clear),
    .clear_addr     (clear_addr),
    .en_fe          (en_fe),
    .en_h3          (en_h3),
    .en_h5          (en_h5),
    .en_out         (en_out),
    .en_h3_upd      (en_h3_upd),
    .en_h5_upd      (en_h5_upd),
    .status         (status)
  );

  hre_ring u_ring (
    .clk_ring       (clk_ring_m),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_core       (clk_core_m),
    .core_rst_n     (core_rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .status         (status),
    .err_power      (err_power)
  );

endmodule
