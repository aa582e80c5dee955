// Complex 12x14 product as four registered partial products, joined by the caller
module hre_cmac (
  input  logic        clk,
  input  logic [23:0] x,
  input  logic [13:0] coef_i,
  input  logic [13:0] coef_q,
  output logic [19:0] real_high,
  output logic [19:0] real_low,
  output logic [19:0] imag_high,
  output logic [19:0] imag_low
);

  logic signed [11:0] x_i;
  logic signed [11:0] x_q;

  assign x_i = x[11:0];
  assign x_q = x[23:12];

  // Coefficient halves, the low one unsigned
  logic signed [6:0] high_i;
  logic signed [6:0] high_q;
  logic signed [7:0] low_i;
  logic signed [7:0] low_q;

  assign high_i = coef_i[13:7];
  assign high_q = coef_q[13:7];
  assign low_i  = {1'b0, coef_i[6:0]};
  assign low_q  = {1'b0, coef_q[6:0]};

  // Complex products with each half
  always_ff @(posedge clk) begin
    real_high <= x_i * high_i - x_q * high_q;
    real_low  <= x_i * low_i - x_q * low_q;
    imag_high <= x_q * high_i + x_i * high_q;
    imag_low  <= x_q * low_i + x_i * low_q;
  end

endmodule
