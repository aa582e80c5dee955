// Error-power monitor, a leaky average of |e|^2 over about 256 samples.
// Each square is built from the products of the upper seven (signed) and lower seven bits
// of the error, registered, and summed in the next cycle, so no single cycle holds a whole
// 14-bit multiplier. The average P - (P >> 8) + (e2 >> 4) is then formed in two cycles, the
// low half first, so that no cycle carries through all 32 bits.
module hre_err_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dem_valid,
  input  logic [13:0] dem_i,
  input  logic [13:0] dem_q,
  output logic [31:0] err_power
);

  logic               part_valid_q;
  logic        [12:0] high_i_q;
  logic        [12:0] high_q_q;
  logic signed [13:0] cross_i_q;
  logic signed [13:0] cross_q_q;
  logic        [13:0] low_i_q;
  logic        [13:0] low_q_q;
  logic               energy_valid_q;
  logic        [27:0] energy_q;
  logic        [27:0] energy_sum;
  logic        [23:0] energy_scaled;
  logic        [23:0] decay;
  logic signed [17:0] low_sum;
  logic        [15:0] high_sum;
  logic               low_valid_q;
  logic        [15:0] low_q;
  logic signed [1:0]  carry_q;
  logic        [12:0] high_i_product;
  logic        [12:0] high_q_product;
  logic signed [13:0] cross_i_product;
  logic signed [13:0] cross_q_product;
  logic        [13:0] low_i_product;
  logic        [13:0] low_q_product;

  // Partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid_q <= 1'b0;
    end else begin
      part_valid_q <= dem_valid;
    end
  end

  assign high_i_product = 13'($signed(dem_i[13:7]) * $signed(dem_i[13:7]));
  assign high_q_product = 13'($signed(dem_q[13:7]) * $signed(dem_q[13:7]));
  assign cross_i_product = $signed(dem_i[13:7]) * $signed({1'b0, dem_i[6:0]});
  assign cross_q_product = $signed(dem_q[13:7]) * $signed({1'b0, dem_q[6:0]});
  assign low_i_product = dem_i[6:0] * dem_i[6:0];
  assign low_q_product = dem_q[6:0] * dem_q[6:0];

  hre_gated_register #(
    .WIDTH (13)
  ) u_high_i (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (dem_valid),
    .d       (high_i_product),
    .q       (high_i_q)
  );

  hre_gated_register #(
    .WIDTH (13)
  ) u_high_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (dem_valid),
    .d       (high_q_product),
    .q       (high_q_q)
  );

  hre_gated_register #(
    .WIDTH (14)
  ) u_cross_i (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (dem_valid),
    .d       (cross_i_product),
    .q       (cross_i_q)
  );

  hre_gated_register #(
    .WIDTH (14)
  ) u_cross_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (dem_valid),
    .d       (cross_q_product),
    .q       (cross_q_q)
  );

  hre_gated_register #(
    .WIDTH (14)
  ) u_low_i (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (dem_valid),
    .d       (low_i_product),
    .q       (low_i_q)
  );

  hre_gated_register #(
    .WIDTH (14)
  ) u_low_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (dem_valid),
    .d       (low_q_product),
    .q       (low_q_q)
  );

  // Sum of squares. The sum is taken modulo 2^28, which is exact because the true value
  // lies between 0 and 2^27 although the cross terms can be negative.
  assign energy_sum = {1'b0, high_i_q, 14'd0}
                    + {1'b0, high_q_q, 14'd0}
                    + {{6{cross_i_q[13]}}, cross_i_q, 8'd0}
                    + {{6{cross_q_q[13]}}, cross_q_q, 8'd0}
                    + {14'd0, low_i_q}
                    + {14'd0, low_q_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid_q <= 1'b0;
    end else begin
      energy_valid_q <= part_valid_q;
    end
  end

  hre_gated_register #(
    .WIDTH (28)
  ) u_energy (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (part_valid_q),
    .d       (energy_sum),
    .q       (energy_q)
  );

  // Average, low half. Its carry into the high half is -1, 0 or +1.
  assign energy_scaled = 24'(energy_q >> 4);
  assign decay = err_power[31:8];
  assign low_sum = $signed({2'b00, err_power[15:0]}) + $signed({2'b00, energy_scaled[15:0]}) - $signed({2'b00, decay[15:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid_q <= 1'b0;
    end else begin
      low_valid_q <= energy_valid_q;
    end
  end

  hre_gated_register #(
    .WIDTH (16)
  ) u_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (energy_valid_q),
    .d       (low_sum[15:0]),
    .q       (low_q)
  );

  hre_gated_register #(
    .WIDTH (2)
  ) u_carry (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (energy_valid_q),
    .d       (low_sum[17:16]),
    .q       (carry_q)
  );

  // Average, high half. P is written whole, so a snapshot never sees half an update.
  assign high_sum = err_power[31:16] + {8'd0, energy_scaled[23:16]} - {8'd0, decay[23:16]} + 16'(carry_q);

  hre_gated_register #(
    .WIDTH (32)
  ) u_power (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (low_valid_q),
    .d       ({high_sum, low_q}),
    .q       (err_power)
  );

endmodule
