// Error-power monitor, a leaky average of |e|^2 over about 256 samples.
// Each square is built from the products of the upper seven (signed) and lower seven bits
// of the error, registered, and summed in the next cycle, so no single cycle holds a whole
// 14-bit multiplier. The average P - (P >> 8) + (e2 >> 4) is then formed in two cycles, the
// low half first, so that no cycle carries through all 32 bits.
module hre_err_monitor (
  input  logic        clk,
  input  logic        rst_n,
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

  // Partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid_q <= 1'b0;
      high_i_q <= '0;
      high_q_q <= '0;
      cross_i_q <= '0;
      cross_q_q <= '0;
      low_i_q <= '0;
      low_q_q <= '0;
    end else begin
      part_valid_q <= dem_valid;
      if (dem_valid) begin
        high_i_q <= 13'($signed(dem_i[13:7]) * $signed(dem_i[13:7]));
        high_q_q <= 13'($signed(dem_q[13:7]) * $signed(dem_q[13:7]));
        cross_i_q <= $signed(dem_i[13:7]) * $signed({1'b0, dem_i[6:0]});
        cross_q_q <= $signed(dem_q[13:7]) * $signed({1'b0, dem_q[6:0]});
        low_i_q <= dem_i[6:0] * dem_i[6:0];
        low_q_q <= dem_q[6:0] * dem_q[6:0];
      end
    end
  end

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
      energy_q <= '0;
    end else begin
      energy_valid_q <= part_valid_q;
      if (part_valid_q) begin
        energy_q <= energy_sum;
      end
    end
  end

  // Average, low half. Its carry into the high half is -1, 0 or +1.
  assign energy_scaled = 24'(energy_q >> 4);
  assign decay = err_power[31:8];
  assign low_sum = $signed({2'b00, err_power[15:0]}) + $signed({2'b00, energy_scaled[15:0]}) - $signed({2'b00, decay[15:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid_q <= 1'b0;
      low_q <= '0;
      carry_q <= '0;
    end else begin
      low_valid_q <= energy_valid_q;
      if (energy_valid_q) begin
        low_q <= low_sum[15:0];
        carry_q <= low_sum[17:16];
      end
    end
  end

  // Average, high half. P is written whole, so a snapshot never sees half an update.
  assign high_sum = err_power[31:16] + {8'd0, energy_scaled[23:16]} - {8'd0, decay[23:16]} + 16'(carry_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_power <= '0;
    end else if (low_valid_q) begin
      err_power <= {high_sum, low_q};
    end
  end

endmodule
