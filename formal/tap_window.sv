// H3 tap window with its contribution and adaptation flags, RTL window against the mutant window
//
// The mutant window stands beside u_h3.u_window on the same input nets. Its outputs feed only
// the FIR capture and the LMS step, whose results are used only in a slot that contributes
// (rep_valid) or adapts (port A write), so the outputs are compared from the first such slot
// after a core reset on, in every step.
//
// Environment, with its source:
// - clk_core toggles in every step and is the only clock ("Hairstreak-HRE specification", "Clocks
//   and crossings"). Both gates are the kit cell's own model, a latch open while the clock is low,
//   ANDed with it.
// - rst_core_n is low in the first step and free after it, and reaches the unit through u_rs_core
//   as in hre ("Hairstreak-HRE specification", "Resets"). Asynchronous resets act in their own
//   step.
// - scan_en and scan_mode are 0 in the functional mode ("Hairstreak-HRE interface", "Ports").
// - x_valid is high in cycle 2 of every slot that the canceller runs, because a canceller runs only
//   in a sample slot and every sample slot raises x_valid in 8s+2 (specification, "Pipeline and LMS
//   schedule" and "Sample slots, contribution and adaptation", Sample-valid rule). It is free in
//   every other cycle.
// - Register writes, front-end status, samples and error signs are free.
module tap_window_check #(
  parameter bit REACH = 1'b0,
  parameter bit FREE_SAMPLE = 1'b0
) (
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
  input  logic        err_sign_q
);

  // Formal step and core clock
  (* gclk *) logic step;
  logic clk_core = 1'b0;
  logic first = 1'b1;

  always_ff @(posedge step) begin
    clk_core <= !clk_core;
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_core_n);
    end
  end

  // Unit
  logic core_rst_n;
  logic slot_start;
  logic contribute;
  logic adapt;

  h3_env u_env (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .fe_avail    (fe_avail),
    .fe_marker   (fe_marker),
    .fe_start    (fe_start),
    .fe_stopped  (fe_stopped),
    .fe_overflow (fe_overflow),
    .out_clip    (out_clip),
    .x_valid     (x_valid),
    .x           (x),
    .err_valid   (err_valid),
    .err_sign_i  (err_sign_i),
    .err_sign_q  (err_sign_q),
    .core_rst_n  (core_rst_n),
    .slot_start  (slot_start),
    .contribute  (contribute),
    .adapt       (adapt),
    .rep_valid   (),
    .rep_i       (),
    .rep_q       ()
  );

  // Sample valid in cycle 2 of a running slot
  logic [1:0] started;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started <= '0;
    end else begin
      started <= {started[0], slot_start};
    end
  end

  // FREE_SAMPLE drops this assumption and the step of the proof that rests on it, to show
  // that the proof needs it
  always_comb begin
    if (started[1] && !FREE_SAMPLE) begin
      assume (x_valid);
    end
  end

  // Mutant window
  logic [23:0] mutant_upd_even;
  logic [23:0] mutant_upd_odd;
  logic [23:0] mutant_fir_even;
  logic [23:0] mutant_fir_odd;

  hre_tap_window_mutant #(
    .TAPS (16)
  ) u_window_mutant (
    .clk      (u_env.u_h3.u_window.clk),
    .rst_n    (u_env.u_h3.u_window.rst_n),
    .scan_en  (u_env.u_h3.u_window.scan_en),
    .shift    (u_env.u_h3.u_window.shift),
    .x        (u_env.u_h3.u_window.x),
    .upd_pair (u_env.u_h3.u_window.upd_pair),
    .fir_pair (u_env.u_h3.u_window.fir_pair),
    .upd_even (mutant_upd_even),
    .upd_odd  (mutant_upd_odd),
    .fir_even (mutant_fir_even),
    .fir_odd  (mutant_fir_odd)
  );

  // Shifts since the last core reset, up to 7, and whether a slot has contributed or adapted
  logic [2:0] shifts;
  logic       engaged;

  always_ff @(posedge u_env.u_h3.u_window.clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shifts <= '0;
    end else if (u_env.u_h3.u_window.shift && shifts != 3'd7) begin
      shifts <= shifts + 3'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engaged <= 1'b0;
    end else if (contribute || adapt) begin
      engaged <= 1'b1;
    end
  end

  // Steps of the proof, then the outputs. After n shifts positions 13 to 12 + n agree, every
  // flag needs 20 counted slots, and each counted slot has shifted. REACH claims that no slot
  // ever contributes, which must fail, so the compared steps exist.
  logic active;

  assign active = core_rst_n && (engaged || contribute || adapt);

  for (genvar n = 1; n <= 7; n++) begin : g_flushed
    always_comb begin
      if (core_rst_n && shifts >= 3'(n)) begin
        assert (u_window_mutant.window[12 + n] == u_env.u_h3.u_window.window[12 + n]);
      end
    end
  end

  always_comb begin
    assert (u_env.u_seq.u_h3_control.adapt_count <= 8'(u_env.u_seq.u_h3_control.contribute_count)
            || u_env.u_seq.u_h3_control.contribute_count == 5'd20);
    if (core_rst_n && u_env.u_seq.u_h3_control.ran && !FREE_SAMPLE) begin
      assert (8'(shifts) >= u_env.u_seq.u_h3_control.contribute_count || shifts == 3'd7);
    end
    if (REACH) begin
      assert (!active);
    end
    if (active && !FREE_SAMPLE) begin
      assert (shifts == 3'd7);
    end
    if (active) begin
      assert (mutant_upd_even == u_env.u_h3.u_window.upd_even);
      assert (mutant_upd_odd == u_env.u_h3.u_window.upd_odd);
      assert (mutant_fir_even == u_env.u_h3.u_window.fir_even);
      assert (mutant_fir_odd == u_env.u_h3.u_window.fir_odd);
    end
  end

endmodule
