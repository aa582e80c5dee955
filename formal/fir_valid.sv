// Replica of the H3 canceller as the combiner takes it, RTL FIR against the mutant FIR
//
// The mutant FIR stands beside u_h3.u_fir on the same input nets. Nothing outside hre_fir reads
// its valid pipeline, so every other register is shared and starts alike in both.
//
// Environment, with its source:
// - clk_core toggles in every step and is the only clock ("Hairstreak-HRE specification", "Clocks
//   and crossings"). Both gates are the kit cell's own model, a latch open while the clock is low,
//   ANDed with it.
// - rst_core_n is low in the first step and free after it, and reaches the unit through u_rs_core
//   as in hre ("Hairstreak-HRE specification", "Resets"). Asynchronous resets act in their own
//   step.
// - scan_en and scan_mode are 0 in the functional mode ("Hairstreak-HRE interface", "Ports").
// - Register writes, front-end status, samples and error signs are free. The pair sums, which both
//   FIRs share, are cut free in every step, so the products, window, LMS and RAMs (the RAM model
//   has free read data) drop out.
// - TAPS is 16 as built. With fewer taps the mutant adds the pair sums of the pairs that are not
//   issued before the replica is taken, and the proof fails.
module fir_valid_check #(
  parameter int TAPS = 16,
  parameter bit EVERY_CYCLE = 1'b0,
  parameter bit REACH = 1'b0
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
  logic        core_rst_n;
  logic        rep_valid;
  logic [20:0] rep_i;
  logic [20:0] rep_q;

  h3_env #(
    .TAPS (TAPS)
  ) u_env (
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
    .slot_start  (),
    .contribute  (),
    .adapt       (),
    .rep_valid   (rep_valid),
    .rep_i       (rep_i),
    .rep_q       (rep_q)
  );

  // Mutant FIR
  logic [20:0] mutant_rep_i;
  logic [20:0] mutant_rep_q;

  hre_fir_mutant u_fir_mutant (
    .clk         (u_env.u_h3.u_fir.clk),
    .rst_n       (u_env.u_h3.u_fir.rst_n),
    .x_even      (u_env.u_h3.u_fir.x_even),
    .x_odd       (u_env.u_h3.u_fir.x_odd),
    .stored_ie   (u_env.u_h3.u_fir.stored_ie),
    .stored_qe   (u_env.u_h3.u_fir.stored_qe),
    .stored_io   (u_env.u_h3.u_fir.stored_io),
    .stored_qo   (u_env.u_h3.u_fir.stored_qo),
    .updated_ie  (u_env.u_h3.u_fir.updated_ie),
    .updated_qe  (u_env.u_h3.u_fir.updated_qe),
    .updated_io  (u_env.u_h3.u_fir.updated_io),
    .updated_qo  (u_env.u_h3.u_fir.updated_qo),
    .use_updated (u_env.u_h3.u_fir.use_updated),
    .pair_valid  (u_env.u_h3.u_fir.pair_valid),
    .pair_first  (u_env.u_h3.u_fir.pair_first),
    .rep_i       (mutant_rep_i),
    .rep_q       (mutant_rep_q)
  );

  // Tracking: both accumulators have taken the same pair sums since the last first pair. Every
  // edge of the RTL accumulator's clock without a valid pair ends it, because only the mutant
  // adds there, and a valid first pair starts it again.
  logic tracking;

  always_ff @(posedge u_env.u_h3.u_fir.clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tracking <= 1'b1;
    end else if (!u_env.u_h3.u_fir.acc_valid) begin
      tracking <= 1'b0;
    end else if (u_env.u_h3.u_fir.acc_first) begin
      tracking <= 1'b1;
    end
  end

  // The combiner takes rep_i and rep_q only with rep_valid, and zero without it (hre_combiner).
  // The first two properties give the third, which is also checked on its own. EVERY_CYCLE
  // compares the FIR's own outputs in every cycle instead, where the mutant does show. REACH
  // claims that rep_valid never rises, which must fail, so the compared cycles exist.
  always_comb begin
    if (REACH) begin
      assert (!rep_valid);
    end
    assert (u_fir_mutant.acc_first == u_env.u_h3.u_fir.acc_first);
    if (core_rst_n && tracking) begin
      assert (u_fir_mutant.acc_i == u_env.u_h3.u_fir.acc_i);
      assert (u_fir_mutant.acc_q == u_env.u_h3.u_fir.acc_q);
    end
    if (rep_valid) begin
      assert (tracking);
    end
    if (rep_valid || EVERY_CYCLE) begin
      assert (mutant_rep_i == rep_i);
      assert (mutant_rep_q == rep_q);
    end
  end

endmodule
