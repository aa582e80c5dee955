// Front end: ADC word FIFO, reader control and DC removal on the six streams.
// On fe_run we start the writer, wait for its acknowledge, flush the FIFO and pulse fe_start
// once the fill reaches four words, so every start leaves the same fill. A slot without a
// word (fe_restart) or a reset of the ADC side sends the reader back to wait for that fill.
// The marker of the FIFO head is copied ahead of its read for the sequencer, and only a
// word marked as a sample moves the DC estimates and raises x_valid.
module hre_fe (
  input  logic        clk_adc,
  input  logic        adc_rst_n,
  input  logic        adc_valid,
  input  logic [71:0] adc_data,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        fe_run,
  input  logic        fe_rd,
  input  logic        fe_restart,
  input  logic [3:0]  dc_shift,
  output logic        fe_avail,
  output logic        fe_marker,
  output logic        fe_start,
  output logic        fe_stopped,
  output logic        fe_overflow,
  output logic        x_valid,
  output logic [23:0] x_w,
  output logic [23:0] x_h3,
  output logic [23:0] x_h5
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    FILL,
    START,
    RUN,
    STOP
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        enable_q;
  logic        avail_q;
  logic        read;
  logic        head;
  logic        head_valid_q;
  logic        sample;
  logic        flush;
  logic        writer_on;
  logic        writer_ready;
  logic [3:0]  fill;
  logic [72:0] rdata;
  logic [72:0] word_q;
  logic        word_valid_q;
  logic [71:0] stream;
  logic [3:0]  dc_shift_q;

  // FIFO
  hre_async_fifo u_fifo (
    .clk_adc      (clk_adc),
    .adc_rst_n    (adc_rst_n),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .enable       (enable_q),
    .read         (read),
    .flush        (flush),
    .writer_on    (writer_on),
    .writer_ready (writer_ready),
    .fill         (fill),
    .overflow     (fe_overflow),
    .rdata        (rdata)
  );

  // Reader control
  always_comb begin
    state_next = state_q;
    if (!fe_run) begin
      if (state_q == STOP && !writer_on) begin
        state_next = IDLE;
      end else if (state_q != IDLE) begin
        state_next = STOP;
      end
    end else begin
      case (state_q)
        IDLE: begin
          state_next = WAIT_ACK;
        end
        WAIT_ACK: begin
          if (writer_on && writer_ready) begin
            state_next = FILL;
          end
        end
        FILL: begin
          if (!writer_ready) begin
            state_next = WAIT_ACK;
          end else if (fill >= 4'd4) begin
            state_next = START;
          end
        end
        START: begin
          state_next = writer_ready ? RUN : WAIT_ACK;
        end
        RUN: begin
          if (!writer_ready) begin
            state_next = WAIT_ACK;
          end else if (fe_restart) begin
            state_next = FILL;
          end
        end
        default: begin
          if (!writer_on) begin
            state_next = IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q <= IDLE;
      enable_q <= 1'b0;
      avail_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      state_q <= state_next;
      enable_q <= (state_next != IDLE) && (state_next != STOP);
      avail_q <= fe_avail;
      head_valid_q <= head && !read;
    end
  end

  // Head marker. The sequencer needs the marker of the next word in cycle 7, before the
  // read, so bit 72 of the word register follows the FIFO head whenever the FIFO holds a
  // word, and the FIFO words still reach this one register alone. A slot is offered only
  // if the head was there a cycle earlier, so that marker and fe_avail name one entry.
  assign head = (fill != 4'd0) && writer_ready;
  assign flush = (state_q == IDLE) || (state_q == WAIT_ACK);
  assign fe_avail = (state_q == RUN) && head_valid_q && writer_ready;
  assign fe_marker = word_q[72];
  assign fe_start = (state_q == START);
  assign fe_stopped = (state_q == IDLE);

  // A read is taken only where fe_avail was offered in the cycle before, because the
  // sequencer commits the slot on that cycle. Such a word is always a written one.
  assign read = fe_rd && avail_q;

  // Word register. The shift is registered here too, to take the sequencer wire off the
  // estimate update. It changes only at a slot boundary, so cycles 1 and 2 agree. In the
  // cycle after a read the marker is still that of the word read, because the read
  // pointer moves at the same edge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dc_shift_q <= '0;
      word_q <= '0;
      word_valid_q <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      dc_shift_q <= dc_shift;
      word_valid_q <= read;
      x_valid <= sample;
      if (read) begin
        word_q[71:0] <= rdata[71:0];
      end
      if (head) begin
        word_q[72] <= rdata[72];
      end
    end
  end

  assign sample = word_valid_q && word_q[72];

  // DC removal, I and Q of wanted, H3 and H5
  for (genvar n = 0; n < 6; n++) begin : g_dc
    hre_dc_remove u_dc (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .load    (sample),
      .update  (x_valid),
      .shift   (dc_shift_q),
      .sample  (word_q[12*n +: 12]),
      .result  (stream[12*n +: 12])
    );
  end

  assign x_w = stream[23:0];
  assign x_h3 = stream[47:24];
  assign x_h5 = stream[71:48];

endmodule
