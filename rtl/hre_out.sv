// Output and monitor unit: delay line, combiner, output registers and error power.
// Each slot with a word, sample or gap, sets a bit in a three-slot history, and the history
// and the slot cycle select the fixed cycles of that slot's later steps: the delay-line
// write in 8s+2 and read in 8s+9, the replica capture in 8s+16 and the output register in
// 8s+19. The output is registered only when the entry read back is present, so a gap
// reaches the output D slots later as a slot without dem_valid. An age count keeps the
// number of entries of the current stream that have not been read out yet, and a slot
// whose entry D slots back is older than that goes no further than its write.
module hre_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slot_cycle,
  input  logic        slot_start,
  input  logic [7:0]  delay,
  input  logic        x_valid,
  input  logic [23:0] x_w,
  input  logic        h3_rep_valid,
  input  logic [20:0] h3_rep_i,
  input  logic [20:0] h3_rep_q,
  input  logic        h5_rep_valid,
  input  logic [20:0] h5_rep_i,
  input  logic [20:0] h5_rep_q,
  input  logic        clear,
  input  logic [7:0]  clear_addr,
  output logic        dem_valid,
  output logic [13:0] dem_i,
  output logic [13:0] dem_q,
  output logic        err_valid,
  output logic        err_sign_i,
  output logic        err_sign_q,
  output logic [31:0] err_power,
  output logic        clip
);

  logic [2:0]  sample_q;
  logic        write_slot;
  logic        read_slot;
  logic        capture;
  logic        finish;
  logic        deliver;
  logic [23:0] w;
  logic        missing;
  logic [7:0]  age_q;
  logic        stale;
  logic        stream_end;

  // Slot history, shifted at cycle 0 of each slot. The oldest bit is cleared once its
  // output is registered, so a region gate closed after that leaves no stale bit behind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else if (slot_cycle == 3'd0) begin
      sample_q <= {sample_q[1:0], slot_start};
    end else if (write_slot && stale) begin
      sample_q[0] <= 1'b0;
    end else if (finish) begin
      sample_q[2] <= 1'b0;
    end
  end

  assign write_slot = (slot_cycle == 3'd2) && sample_q[0];
  assign read_slot = (slot_cycle == 3'd1) && sample_q[1];
  // The capture in cycle 0 of slot s+2 sees sample_q before that cycle's shift
  assign capture = (slot_cycle == 3'd0) && sample_q[1];
  assign finish = (slot_cycle == 3'd3) && sample_q[2];
  assign deliver = finish && !missing;

  // Stream age
  // A slot without a word ends the stream, so the entries behind the write pointer are
  // then from an earlier stream or the clear. Each write adds one entry, and a read of the
  // entry D slots back passes every entry up to it.
  assign stale = delay > age_q;

  assign stream_end = (slot_cycle == 3'd0) && !slot_start;

  hre_gated_register #(
    .WIDTH (8)
  ) u_age (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (stream_end || write_slot),
    .d       (stream_end ? 8'd0 : stale ? age_q + 8'd1 : delay),
    .q       (age_q)
  );

  hre_delay_line u_delay_line (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .x_valid    (x_valid),
    .x_w        (x_w),
    .delay      (delay),
    .write_slot (write_slot),
    .read_slot  (read_slot),
    .clear      (clear),
    .clear_addr (clear_addr),
    .w          (w),
    .missing    (missing)
  );

  hre_combiner u_combiner (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .capture      (capture),
    .finish       (deliver),
    .w            (w),
    .h3_rep_valid (h3_rep_valid),
    .h3_rep_i     (h3_rep_i),
    .h3_rep_q     (h3_rep_q),
    .h5_rep_valid (h5_rep_valid),
    .h5_rep_i     (h5_rep_i),
    .h5_rep_q     (h5_rep_q),
    .dem_valid    (dem_valid),
    .dem_i        (dem_i),
    .dem_q        (dem_q),
    .err_valid    (err_valid),
    .err_sign_i   (err_sign_i),
    .err_sign_q   (err_sign_q),
    .clip         (clip)
  );

  hre_err_monitor u_monitor (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .dem_valid (dem_valid),
    .dem_i     (dem_i),
    .dem_q     (dem_q),
    .err_power (err_power)
  );

endmodule
