// Sign-error leaky LMS update of one canceller
//
// The read registers take the four accumulators of pair j straight from the RAMs at the end
// of cycle j+2. We form the pair's steps from the window and the slot's error signs in that
// same cycle, so that cycle j+3 holds only the leak, one sum and the saturation. The step and
// update registers run on the update clock, and everything that must keep going while the
// coefficients are frozen (signs, settings, read registers) runs on the regional clock.
module hre_lms (
  input  logic        clk,
  input  logic        clk_upd,
  input  logic        rst_n,
  input  logic        err_valid,
  input  logic        err_sign_i,
  input  logic        err_sign_q,
  input  logic        sign_load,
  input  logic        setting_load,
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

  // Error signs
  logic latest_i;
  logic latest_q;
  logic sign_i;
  logic sign_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_i <= 1'b0;
      latest_q <= 1'b0;
      sign_i   <= 1'b0;
      sign_q   <= 1'b0;
    end else begin
      if (err_valid) begin
        latest_i <= err_sign_i;
        latest_q <= err_sign_q;
      end
      if (sign_load) begin
        sign_i <= latest_i;
        sign_q <= latest_q;
      end
    end
  end

  // Slot settings
  logic [3:0] mu_q;
  logic [4:0] leak_q;
  logic       leak_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_q    <= '0;
      leak_q  <= '0;
      leak_on <= 1'b0;
    end else if (setting_load) begin
      mu_q    <= mu;
      leak_q  <= leak;
      leak_on <= (leak != 5'd0);
    end
  end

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

  // Signed sums of each tap, formed one cycle ahead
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

  always_ff @(posedge clk_upd) begin
    re_even <= negate_if(even_i, sign_i) + negate_if(even_q, sign_q);
    im_even <= negate_if(even_i, sign_q) - negate_if(even_q, sign_i);
    re_odd  <= negate_if(odd_i, sign_i) + negate_if(odd_q, sign_q);
    im_odd  <= negate_if(odd_i, sign_q) - negate_if(odd_q, sign_i);
  end

  // Leak, step and saturation
  function automatic logic [31:0] leaky_update(logic signed [31:0] coef, logic signed [13:0] value);
    logic signed [31:0] step;
    logic signed [31:0] leak_term;
    logic signed [32:0] sum;
    step      = (32'(value) <<< 16) >>> mu_q;
    leak_term = leak_on ? (coef >>> leak_q) : 32'sd0;
    sum       = 33'(coef) - 33'(leak_term) + 33'(step);
    if (sum[32] != sum[31])
      return {sum[32], {31{sum[31]}}};
    return sum[31:0];
  endfunction

  always_ff @(posedge clk_upd) begin
    upd_ie <= leaky_update(read_ie, re_even);
    upd_qe <= leaky_update(read_qe, im_even);
    upd_io <= leaky_update(read_io, re_odd);
    upd_qo <= leaky_update(read_qo, im_odd);
  end

endmodule
