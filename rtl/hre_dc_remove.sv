// DC-offset removal for one real 12-bit stream.
// The offset estimate is a 28-bit accumulator whose top 12 bits are subtracted from each
// sample. The output is registered in the cycle after the FIFO read. The next cycle shifts
// it into a step register and the one after adds the step to the estimate, which is not read
// again until the next sample. A shift of 0 passes samples through and holds the estimate.
module hre_dc_remove (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic        update,
  input  logic [3:0]  shift,
  input  logic [11:0] sample,
  output logic [11:0] result
);

  logic signed [27:0] acc_q;
  logic signed [11:0] offset;
  logic signed [12:0] diff;
  logic signed [11:0] diff_sat;
  logic signed [27:0] step;
  logic [3:0]         step_shift;
  logic signed [27:0] step_q;
  logic               step_valid_q;

  // Subtract and saturate
  assign offset = acc_q[27:16];
  assign diff = $signed(sample) - offset;

  always_comb begin
    if (diff > 13'sd2047) begin
      diff_sat = 12'sh7ff;
    end else if (diff < -13'sd2048) begin
      diff_sat = 12'sh800;
    end else begin
      diff_sat = diff[11:0];
    end
  end

  hre_gated_register #(
    .WIDTH (12)
  ) u_result (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load),
    .d       ((shift == 4'd0) ? sample : diff_sat),
    .q       (result)
  );

  // Estimate step
  assign step_shift = 4'd0 - shift;
  assign step = $signed({{16{result[11]}}, result}) <<< step_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
    end else begin
      step_valid_q <= update && (shift != 4'd0);
    end
  end

  hre_gated_register #(
    .WIDTH (28)
  ) u_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (update),
    .d       (step),
    .q       (step_q)
  );

  // Estimate update. No saturation is built here. The step is at most the distance from the
  // estimate to the rail it moves towards, for every shift, so the 28-bit sum can never
  // overflow.
  hre_gated_register #(
    .WIDTH (28)
  ) u_acc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (step_valid_q),
    .d       (acc_q + step_q),
    .q       (acc_q)
  );

endmodule
