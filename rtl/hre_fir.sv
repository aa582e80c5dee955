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

  // Taken at the end of the update cycle
  logic [23:0] take_even;
  logic [23:0] take_odd;
  logic [13:0] hold_ie;
  logic [13:0] hold_qe;
  logic [13:0] hold_io;
  logic [13:0] hold_qo;

  always_ff @(posedge clk) begin
    take_even <= x_even;
    take_odd  <= x_odd;
    hold_ie   <= stored_ie;
    hold_qe   <= stored_qe;
    hold_io   <= stored_io;
    hold_qo   <= stored_qo;
  end

  // Operand registers
  logic [23:0] operand_even;
  logic [23:0] operand_odd;
  logic [13:0] operand_ie;
  logic [13:0] operand_qe;
  logic [13:0] operand_io;
  logic [13:0] operand_qo;

  always_ff @(posedge clk) begin
    operand_even <= take_even;
    operand_odd  <= take_odd;
    operand_ie   <= use_updated ? updated_ie : hold_ie;
    operand_qe   <= use_updated ? updated_qe : hold_qe;
    operand_io   <= use_updated ? updated_io : hold_io;
    operand_qo   <= use_updated ? updated_qo : hold_qo;
  end

  // Complex MACs
  logic signed [26:0] even_i;
  logic signed [26:0] even_q;
  logic signed [26:0] odd_i;
  logic signed [26:0] odd_q;

  hre_cmac u_mac_even (
    .clk    (clk),
    .x      (operand_even),
    .coef_i (operand_ie),
    .coef_q (operand_qe),
    .prod_i (even_i),
    .prod_q (even_q)
  );

  hre_cmac u_mac_odd (
    .clk    (clk),
    .x      (operand_odd),
    .coef_i (operand_io),
    .coef_q (operand_qo),
    .prod_i (odd_i),
    .prod_q (odd_q)
  );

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
      acc_i <= base_i + 31'(even_i) + 31'(odd_i);
      acc_q <= base_q + 31'(even_q) + 31'(odd_q);
    end
  end

  assign rep_i = {acc_i[30], acc_i[30:11]};
  assign rep_q = {acc_q[30], acc_q[30:11]};

endmodule
