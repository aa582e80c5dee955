// Replica FIR of one canceller: operand registers, two complex MACs and the accumulator
module hre_fir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] x_even,
  input  logic [23:0] x_odd,
  input  logic [13:0] stored_ie,
  input  logic [13:0] stored_qe,
  input  logic [13:0] stored_io,
  input  logic [13:0] stored_qo,
  input  logic [13:0] updated_ie,
  input  logic [13:0] updated_qe,
  input  logic [13:0] updated_io,
  input  logic [13:0] updated_qo,
  input  logic        use_updated,
  input  logic        pair_valid,
  input  logic        pair_first,
  output logic [20:0] rep_i,
  output logic [20:0] rep_q
);

  // Taken at the end of the first update stage and held one more cycle for the updated
  // coefficients. The samples cannot be taken a cycle later, because the window shifts at
  // the end of the last pair's first update stage.
  logic [23:0] take_even;
  logic [23:0] take_odd;
  logic [13:0] take_ie;
  logic [13:0] take_qe;
  logic [13:0] take_io;
  logic [13:0] take_qo;
  logic [23:0] keep_even;
  logic [23:0] keep_odd;
  logic [13:0] keep_ie;
  logic [13:0] keep_qe;
  logic [13:0] keep_io;
  logic [13:0] keep_qo;

  always_ff @(posedge clk) begin
    take_even <= x_even;
    take_odd  <= x_odd;
    take_ie   <= stored_ie;
    take_qe   <= stored_qe;
    take_io   <= stored_io;
    take_qo   <= stored_qo;
    keep_even <= take_even;
    keep_odd  <= take_odd;
    keep_ie   <= take_ie;
    keep_qe   <= take_qe;
    keep_io   <= take_io;
    keep_qo   <= take_qo;
  end

  // Operand registers
  logic [23:0] operand_even;
  logic [23:0] operand_odd;
  logic [13:0] operand_ie;
  logic [13:0] operand_qe;
  logic [13:0] operand_io;
  logic [13:0] operand_qo;

  always_ff @(posedge clk) begin
    operand_even <= keep_even;
    operand_odd  <= keep_odd;
    operand_ie   <= use_updated ? updated_ie : keep_ie;
    operand_qe   <= use_updated ? updated_qe : keep_qe;
    operand_io   <= use_updated ? updated_io : keep_io;
    operand_qo   <= use_updated ? updated_qo : keep_qo;
  end

  // Complex MACs, partial products
  logic signed [19:0] even_real_high;
  logic signed [19:0] even_real_low;
  logic signed [19:0] even_imag_high;
  logic signed [19:0] even_imag_low;
  logic signed [19:0] odd_real_high;
  logic signed [19:0] odd_real_low;
  logic signed [19:0] odd_imag_high;
  logic signed [19:0] odd_imag_low;

  hre_cmac u_mac_even (
    .clk       (clk),
    .x         (operand_even),
    .coef_i    (operand_ie),
    .coef_q    (operand_qe),
    .real_high (even_real_high),
    .real_low  (even_real_low),
    .imag_high (even_imag_high),
    .imag_low  (even_imag_low)
  );

  hre_cmac u_mac_odd (
    .clk       (clk),
    .x         (operand_odd),
    .coef_i    (operand_io),
    .coef_q    (operand_qo),
    .real_high (odd_real_high),
    .real_low  (odd_real_low),
    .imag_high (odd_imag_high),
    .imag_low  (odd_imag_low)
  );

  // Pair sum. Both products of the pair are joined here, so that the accumulator adds only
  // two operands. 28 bits hold the sum of two 27-bit products.
  logic signed [27:0] pair_i;
  logic signed [27:0] pair_q;

  always_ff @(posedge clk) begin
    pair_i <= (28'(even_real_high) <<< 7) + (28'(odd_real_high) <<< 7) + 28'(even_real_low) + 28'(odd_real_low);
    pair_q <= (28'(even_imag_high) <<< 7) + (28'(odd_imag_high) <<< 7) + 28'(even_imag_low) + 28'(odd_imag_low);
  end

  // Pair token through the MACs
  logic [1:0] mac_valid;
  logic [1:0] mac_first;
  logic       acc_valid;
  logic       acc_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= '0;
      mac_first <= '0;
      acc_valid <= 1'b0;
      acc_first <= 1'b0;
    end else begin
      mac_valid <= {mac_valid[0], pair_valid};
      mac_first <= {mac_first[0], pair_first};
      acc_valid <= mac_valid[1];
      acc_first <= mac_first[1];
    end
  end

  // Accumulator, 31 bits hold a full replica exactly
  logic signed [30:0] acc_i;
  logic signed [30:0] acc_q;
  logic signed [30:0] base_i;
  logic signed [30:0] base_q;

  assign base_i = acc_first ? '0 : acc_i;
  assign base_q = acc_first ? '0 : acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (acc_valid) begin
      acc_i <= base_i + 31'(pair_i);
      acc_q <= base_q + 31'(pair_q);
    end
  end

  assign rep_i = {acc_i[30], acc_i[30:11]};
  assign rep_q = {acc_q[30], acc_q[30:11]};

endmodule
