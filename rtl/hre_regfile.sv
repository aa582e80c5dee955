// Register file of the ring. The core registers CTRL to DC live here and reach the core one
// at a time: a write marks its register dirty, and the lowest dirty address is sent whenever
// the handshake is free. Every core register is marked dirty at reset and while the core is
// in reset, so the core always ends up with the values held here.
module hre_regfile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  output logic [31:0] store_data,
  output logic        writable,

  input  logic [39:0] core_status,
  input  logic        core_alive,

  input  logic        send_ready,
  output logic        send,
  output logic [34:0] send_word
);

  localparam logic [31:0] ID_VALUE = 32'h4852_4531;
  localparam logic [31:0] REVISION_VALUE = 32'd1;
  localparam logic [7:0] DELAY_MIN = 8'd8;
  localparam logic [7:0] DELAY_MAX = 8'd200;

  logic [4:0]  ctrl;
  logic [4:0]  band;
  logic [31:0] h3_mask;
  logic [31:0] h5_mask;
  logic [7:0]  delay;
  logic [3:0]  mu;
  logic [4:0]  leak;
  logic [3:0]  dc_shift;
  logic [7:1]  dirty;

  logic [31:0] word [11];
  logic [7:0]  delay_clamped;
  logic [7:1]  written;
  logic [7:1]  sent;
  logic [2:0]  send_addr;

  // Register words as read
  assign word[0] = ID_VALUE;
  assign word[1] = {27'd0, ctrl};
  assign word[2] = {27'd0, band};
  assign word[3] = h3_mask;
  assign word[4] = h5_mask;
  assign word[5] = {24'd0, delay};
  assign word[6] = {19'd0, leak, 4'd0, mu};
  assign word[7] = {28'd0, dc_shift};
  assign word[8] = {24'd0, core_status[39:32]};
  assign word[9] = core_status[31:0];
  assign word[10] = REVISION_VALUE;

  assign read_data = (read_addr < 8'd11) ? word[read_addr[3:0]] : 32'd0;

  // Value stored by a write
  // Every field lies within one byte, so the ring node can forward each stored byte as soon
  // as its own data byte has arrived.
  assign delay_clamped = (write_data[7:0] < DELAY_MIN) ? DELAY_MIN :
                         (write_data[7:0] > DELAY_MAX) ? DELAY_MAX : write_data[7:0];
  assign writable = (write_addr >= 8'd1) & (write_addr <= 8'd7);

  always_comb begin
    case (write_addr)
      8'd1:    store_data = {27'd0, write_data[4:0]};
      8'd2:    store_data = {27'd0, write_data[4:0]};
      8'd3:    store_data = write_data;
      8'd4:    store_data = write_data;
      8'd5:    store_data = {24'd0, delay_clamped};
      8'd6:    store_data = {19'd0, write_data[12:8], 4'd0, write_data[3:0]};
      8'd7:    store_data = {28'd0, write_data[3:0]};
      default: store_data = 32'd0;
    endcase
  end

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
      band <= '0;
      h3_mask <= '1;
      h5_mask <= '1;
      delay <= 8'd8;
      mu <= 4'd10;
      leak <= '0;
      dc_shift <= 4'd10;
    end else if (write_en) begin
      case (write_addr)
        8'd1: begin
          ctrl <= store_data[4:0];
        end
        8'd2: begin
          band <= store_data[4:0];
        end
        8'd3: begin
          h3_mask <= store_data;
        end
        8'd4: begin
          h5_mask <= store_data;
        end
        8'd5: begin
          delay <= store_data[7:0];
        end
        8'd6: begin
          mu <= store_data[3:0];
          leak <= store_data[12:8];
        end
        8'd7: begin
          dc_shift <= store_data[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Sending to the core, lowest dirty address first
  always_comb begin
    send_addr = 3'd0;
    for (int address = 7; address >= 1; address--) begin
      if (dirty[address]) begin
        send_addr = 3'(address);
      end
    end
  end

  assign send = send_ready & (|dirty);
  assign send_word = {send_addr, word[{1'b0, send_addr}]};

  for (genvar address = 1; address <= 7; address++) begin : g_dirty
    assign written[address] = write_en & (write_addr == 8'(address));
    assign sent[address] = send & (send_addr == 3'(address));
  end

  // A write in the cycle that sends the same register marks it again, so the newer value
  // follows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= '1;
    end else if (!core_alive) begin
      dirty <= '1;
    end else begin
      dirty <= (dirty & ~sent) | written;
    end
  end

endmodule
