// Sign-error leaky LMS update of one canceller
//
// The read registers take the four accumulators of pair j straight from the RAMs at the end
// of cycle j+2. In that same cycle we form the pair's steps, already shifted by mu, from the
// window and the slot's error signs. Cycle j+3 adds the step and forms the leak term side by
// side, and cycle j+4 subtracts the leak and saturates. The step and update registers run on
// the update clock, and everything that must keep going while the coefficients are frozen
// (signs, settings, read registers) runs on the regional clock.
module hre_lms (
  input  logic        clk,
  input  logic        clk_upd,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        err_valid,
  input  logic        err_sign_i,
  input  logic        err_sign_q,
  input  logic        step_load,
  input  logic        leak_load,
  input  logic [3:0]  mu,
  input  logic [4:0]  leak,
  input  logic [23:0] x_even,
  input  logic [23:0] x_odd,
  input  logic [31:0] ram_ie,
  input  logic [31:0] ram_qe,
  input  logic [31:0] ram_io,
  input  logic [31:0] ram_qo,
  output logic [13:0] coef_ie,
  output logic [13:0] coef_qe,
  output logic [13:0] coef_io,
  output logic [13:0] coef_qo,
  output logic [31:0] upd_ie,
  output logic [31:0] upd_qe,
  output logic [31:0] upd_io,
  output logic [31:0] upd_qo
);

  // Error signs and step size
  logic       latest_i;
  logic       latest_q;
  logic       sign_i;
  logic       sign_q;
  logic [3:0] mu_q;

  hre_gated_register #(
    .WIDTH (2)
  ) u_latest (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (err_valid),
    .d       ({err_sign_i, err_sign_q}),
    .q       ({latest_i, latest_q})
  );

  hre_gated_register #(
    .WIDTH (6)
  ) u_step_setting (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (step_load),
    .d       ({latest_i, latest_q, mu}),
    .q       ({sign_i, sign_q, mu_q})
  );

  // Leak setting. It is used one cycle later than mu, so it loads one cycle later too.
  logic [4:0] leak_q;
  logic       leak_on;

  hre_gated_register #(
    .WIDTH (6)
  ) u_leak_setting (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (leak_load),
    .d       ({leak, leak != 5'd0}),
    .q       ({leak_q, leak_on})
  );

  // Read registers
  logic signed [31:0] read_ie;
  logic signed [31:0] read_qe;
  logic signed [31:0] read_io;
  logic signed [31:0] read_qo;

  always_ff @(posedge clk) begin
    read_ie <= ram_ie;
    read_qe <= ram_qe;
    read_io <= ram_io;
    read_qo <= ram_qo;
  end

  assign coef_ie = read_ie[31:18];
  assign coef_qe = read_qe[31:18];
  assign coef_io = read_io[31:18];
  assign coef_qo = read_qo[31:18];

  // Signed sums of each tap
  function automatic logic signed [13:0] negate_if(logic signed [11:0] value, logic negate);
    return negate ? -14'(value) : 14'(value);
  endfunction

  logic signed [11:0] even_i;
  logic signed [11:0] even_q;
  logic signed [11:0] odd_i;
  logic signed [11:0] odd_q;

  assign even_i = x_even[11:0];
  assign even_q = x_even[23:12];
  assign odd_i  = x_odd[11:0];
  assign odd_q  = x_odd[23:12];

  logic signed [13:0] re_even;
  logic signed [13:0] im_even;
  logic signed [13:0] re_odd;
  logic signed [13:0] im_odd;

  assign re_even = negate_if(even_i, sign_i) + negate_if(even_q, sign_q);
  assign im_even = negate_if(even_i, sign_q) - negate_if(even_q, sign_i);
  assign re_odd  = negate_if(odd_i, sign_i) + negate_if(odd_q, sign_q);
  assign im_odd  = negate_if(odd_i, sign_q) - negate_if(odd_q, sign_i);

  // Steps, one cycle ahead. 30 bits hold (re <<< 16) >>> mu exactly.
  function automatic logic signed [29:0] scale(logic signed [13:0] value);
    return (30'(value) <<< 16) >>> mu_q;
  endfunction

  logic signed [29:0] step_ie;
  logic signed [29:0] step_qe;
  logic signed [29:0] step_io;
  logic signed [29:0] step_qo;

  always_ff @(posedge clk_upd) begin
    step_ie <= scale(re_even);
    step_qe <= scale(im_even);
    step_io <= scale(re_odd);
    step_qo <= scale(im_odd);
  end

  // Update stage 1: step added, leak term formed beside it
  function automatic logic signed [31:0] leak_term(logic signed [31:0] coef);
    return leak_on ? (coef >>> leak_q) : 32'sd0;
  endfunction

  logic signed [32:0] sum_ie;
  logic signed [32:0] sum_qe;
  logic signed [32:0] sum_io;
  logic signed [32:0] sum_qo;
  logic signed [31:0] leak_ie;
  logic signed [31:0] leak_qe;
  logic signed [31:0] leak_io;
  logic signed [31:0] leak_qo;

  always_ff @(posedge clk_upd) begin
    sum_ie  <= 33'(read_ie) + 33'(step_ie);
    sum_qe  <= 33'(read_qe) + 33'(step_qe);
    sum_io  <= 33'(read_io) + 33'(step_io);
    sum_qo  <= 33'(read_qo) + 33'(step_qo);
    leak_ie <= leak_term(read_ie);
    leak_qe <= leak_term(read_qe);
    leak_io <= leak_term(read_io);
    leak_qo <= leak_term(read_qo);
  end

  // Update stage 2: leak subtracted and saturated. c - leak always fits 32 bits and the step
  // 30, so the 33-bit difference is exact.
  function automatic logic [31:0] saturate(logic signed [32:0] value);
    if (value[32] != value[31])
      return {value[32], {31{value[31]}}};
    return value[31:0];
  endfunction

  always_ff @(posedge clk_upd) begin
    upd_ie <= saturate(sum_ie - 33'(leak_ie));
    upd_qe <= saturate(sum_qe - 33'(leak_qe));
    upd_io <= saturate(sum_io - 33'(leak_io));
    upd_qo <= saturate(sum_qo - 33'(leak_qo));
  end

endmodule
