// Output combiner: delayed wanted channel minus both replicas, saturated to 14 bits.
// The replicas are taken in cycle 8s+16, zero for a canceller without rep_valid, added in
// the next cycle and subtracted from w <<< 2 in the one after. The saturated result is
// registered for cycle 8s+20 and its sign bits reach the cancellers two cycles later. A
// registered word that the saturation changed in I or Q raises clip in the same cycle.
module hre_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        capture,
  input  logic        finish,
  input  logic [23:0] w,
  input  logic        h3_rep_valid,
  input  logic [20:0] h3_rep_i,
  input  logic [20:0] h3_rep_q,
  input  logic        h5_rep_valid,
  input  logic [20:0] h5_rep_i,
  input  logic [20:0] h5_rep_q,
  output logic        dem_valid,
  output logic [13:0] dem_i,
  output logic [13:0] dem_q,
  output logic        err_valid,
  output logic        err_sign_i,
  output logic        err_sign_q,
  output logic        clip
);

  logic signed [20:0] h3_i_q;
  logic signed [20:0] h3_q_q;
  logic signed [20:0] h5_i_q;
  logic signed [20:0] h5_q_q;
  logic signed [21:0] sum_i_q;
  logic signed [21:0] sum_q_q;
  logic signed [22:0] diff_i_q;
  logic signed [22:0] diff_q_q;
  logic signed [13:0] sat_i;
  logic signed [13:0] sat_q;
  logic               clip_i;
  logic               clip_q;
  logic               sign_valid_q;
  logic               sign_i_q;
  logic               sign_q_q;

  // Replica capture
  hre_gated_register #(
    .WIDTH (21)
  ) u_h3_i (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (h3_rep_valid ? h3_rep_i : '0),
    .q       (h3_i_q)
  );

  hre_gated_register #(
    .WIDTH (21)
  ) u_h3_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (h3_rep_valid ? h3_rep_q : '0),
    .q       (h3_q_q)
  );

  hre_gated_register #(
    .WIDTH (21)
  ) u_h5_i (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (h5_rep_valid ? h5_rep_i : '0),
    .q       (h5_i_q)
  );

  hre_gated_register #(
    .WIDTH (21)
  ) u_h5_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (capture),
    .d       (h5_rep_valid ? h5_rep_q : '0),
    .q       (h5_q_q)
  );

  // Replica sum and difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
      diff_i_q <= '0;
      diff_q_q <= '0;
    end else begin
      sum_i_q <= 22'(h3_i_q) + 22'(h5_i_q);
      sum_q_q <= 22'(h3_q_q) + 22'(h5_q_q);
      diff_i_q <= 23'($signed({w[11:0], 2'b00})) - 23'(sum_i_q);
      diff_q_q <= 23'($signed({w[23:12], 2'b00})) - 23'(sum_q_q);
    end
  end

  // Saturation
  always_comb begin
    if (diff_i_q > 23'sd8191) begin
      sat_i = 14'sh1fff;
    end else if (diff_i_q < -23'sd8192) begin
      sat_i = 14'sh2000;
    end else begin
      sat_i = diff_i_q[13:0];
    end
  end

  always_comb begin
    if (diff_q_q > 23'sd8191) begin
      sat_q = 14'sh1fff;
    end else if (diff_q_q < -23'sd8192) begin
      sat_q = 14'sh2000;
    end else begin
      sat_q = diff_q_q[13:0];
    end
  end

  assign clip_i = (diff_i_q > 23'sd8191) || (diff_i_q < -23'sd8192);
  assign clip_q = (diff_q_q > 23'sd8191) || (diff_q_q < -23'sd8192);
  assign clip = finish && (clip_i || clip_q);

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dem_valid <= 1'b0;
    end else begin
      dem_valid <= finish;
    end
  end

  hre_gated_register #(
    .WIDTH (14)
  ) u_dem_i (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (finish),
    .d       (sat_i),
    .q       (dem_i)
  );

  hre_gated_register #(
    .WIDTH (14)
  ) u_dem_q (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (finish),
    .d       (sat_q),
    .q       (dem_q)
  );

  // Error sign, two stages to the cancellers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_valid_q <= 1'b0;
      sign_i_q <= 1'b0;
      sign_q_q <= 1'b0;
      err_valid <= 1'b0;
      err_sign_i <= 1'b0;
      err_sign_q <= 1'b0;
    end else begin
      sign_valid_q <= dem_valid;
      sign_i_q <= dem_i[13];
      sign_q_q <= dem_q[13];
      err_valid <= sign_valid_q;
      err_sign_i <= sign_i_q;
      err_sign_q <= sign_q_q;
    end
  end

endmodule
