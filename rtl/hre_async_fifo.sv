// ADC word FIFO from clk_adc to the front-end clock, with the writer's enable handshake.
// Once enabled and acknowledged, the writer stores an entry in every clk_adc cycle, the
// word with adc_valid above it as bit 72, so a gap in adc_valid keeps its place. The
// pointers cross as Gray codes through three-stage synchronizers, one stage more than
// the synchronizers that carry each side's reset to the other. When a reset of one side
// jumps its pointer, the other side therefore sees the reset no later than the corrupted
// pointer, blocks its strobes on it and then clears its own pointer on its own clock.
module hre_async_fifo (
  input  logic        clk_adc,
  input  logic        adc_rst_n,
  input  logic        adc_valid,
  input  logic [71:0] adc_data,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        enable,
  input  logic        read,
  input  logic        flush,
  output logic        writer_on,
  output logic        writer_ready,
  output logic [3:0]  fill,
  output logic        overflow,
  output logic [72:0] rdata
);

  logic [72:0] word_q [8];
  logic [3:0] wr_bin_q;
  logic [3:0] wr_gray_q;
  logic [3:0] rd_gray_sync;
  logic [3:0] rd_bin_sync;
  logic       enable_sync;
  logic       core_ready_sync;
  logic       writer_up_q;
  logic       accept_q;
  logic       ack_q;
  logic       overflow_q;
  logic       wr_allowed;
  logic       full;
  logic       write;
  logic [3:0] wr_bin_next;

  // Read side
  logic [3:0] rd_bin_q;
  logic [3:0] rd_gray_q;
  logic [3:0] wr_gray_sync;
  logic [3:0] wr_bin_sync;
  logic [3:0] rd_bin_next;
  logic       reader_up_q;

  // Write side
  hre_sync u_sync_enable (
    .clk   (clk_adc),
    .rst_n (adc_rst_n),
    .d     (enable),
    .q     (enable_sync)
  );

  hre_sync u_sync_reader_up (
    .clk   (clk_adc),
    .rst_n (adc_rst_n),
    .d     (reader_up_q),
    .q     (core_ready_sync)
  );

  hre_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_sync_rd_gray (
    .clk   (clk_adc),
    .rst_n (adc_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  assign rd_bin_sync[3] = rd_gray_sync[3];
  assign rd_bin_sync[2] = rd_bin_sync[3] ^ rd_gray_sync[2];
  assign rd_bin_sync[1] = rd_bin_sync[2] ^ rd_gray_sync[1];
  assign rd_bin_sync[0] = rd_bin_sync[1] ^ rd_gray_sync[0];

  assign full = (wr_bin_q[3] != rd_bin_sync[3]) && (wr_bin_q[2:0] == rd_bin_sync[2:0]);
  assign wr_allowed = accept_q && core_ready_sync;
  assign write = wr_allowed && !full;
  assign wr_bin_next = wr_bin_q + 4'd1;

  // The acknowledge rises with accept_q but falls a clk_adc cycle after it, so the
  // reader sees it high before the first word and low after the last one.
  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      writer_up_q <= 1'b0;
      accept_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      writer_up_q <= 1'b1;
      accept_q <= enable_sync && core_ready_sync;
      ack_q <= (enable_sync && core_ready_sync) || accept_q;
    end
  end

  // Pointers and overflow, cleared while the reader is in reset
  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      overflow_q <= 1'b0;
    end else if (!core_ready_sync) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      if (write) begin
        wr_bin_q <= wr_bin_next;
        wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      if (wr_allowed && full) begin
        overflow_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_adc) begin
    if (write) begin
      word_q[wr_bin_q[2:0]] <= {adc_valid, adc_data};
    end
  end

  // Read side
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reader_up_q <= 1'b0;
    end else begin
      reader_up_q <= 1'b1;
    end
  end

  hre_sync u_sync_writer_up (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (writer_up_q),
    .q     (writer_ready)
  );

  hre_sync u_sync_ack (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ack_q),
    .q     (writer_on)
  );

  hre_sync u_sync_overflow (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (overflow_q),
    .q     (overflow)
  );

  hre_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_sync_wr_gray (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  assign wr_bin_sync[3] = wr_gray_sync[3];
  assign wr_bin_sync[2] = wr_bin_sync[3] ^ wr_gray_sync[2];
  assign wr_bin_sync[1] = wr_bin_sync[2] ^ wr_gray_sync[1];
  assign wr_bin_sync[0] = wr_bin_sync[1] ^ wr_gray_sync[0];

  assign fill = wr_bin_sync - rd_bin_q;
  assign rd_bin_next = rd_bin_q + 4'd1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (!writer_ready) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (flush) begin
      rd_bin_q <= wr_bin_sync;
      rd_gray_q <= wr_gray_sync;
    end else if (read) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rdata = word_q[rd_bin_q[2:0]];

endmodule
