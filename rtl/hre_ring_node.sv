// Ring node. Every byte leaves two clk_ring cycles after it arrives, through one input and
// one output register. A frame with hop zero that nobody has served is ours: we mark it
// served, take the write when its last byte arrives, and forward the register's value in
// place of the data. Other frames pass with hop decremented, or unchanged once served.
module hre_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  output logic [7:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        write_en,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  input  logic [31:0] store_data,
  input  logic        writable
);

  logic [2:0]  next_index;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [2:0]  byte_index;

  logic        frame_write;
  logic        frame_serve;
  logic [7:0]  frame_addr;
  logic [31:0] frame_value;
  logic [23:0] frame_data;

  logic        header_served;
  logic [5:0]  header_hop;
  logic        serve;
  logic [1:0]  lane;
  logic        data_byte;
  logic [7:0]  header_out;
  logic [7:0]  value_byte;
  logic [7:0]  stored_byte;
  logic [7:0]  forward;

  // Input register and byte position
  // A gap in ring_in_valid ends the frame, so the next valid byte is a header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      byte_valid <= 1'b0;
      byte_data <= '0;
      byte_index <= '0;
    end else begin
      byte_valid <= in_valid;
      byte_data <= in_data;
      byte_index <= next_index;
      if (!in_valid || next_index == 3'd5) begin
        next_index <= '0;
      end else begin
        next_index <= next_index + 3'd1;
      end
    end
  end

  // Header
  assign header_served = byte_data[6];
  assign header_hop = byte_data[5:0];
  assign serve = !header_served & (header_hop == 6'd0);

  always_comb begin
    if (header_served) begin
      header_out = byte_data;
    end else if (serve) begin
      header_out = {byte_data[7], 1'b1, 6'd0};
    end else begin
      header_out = {byte_data[7], 1'b0, header_hop - 6'd1};
    end
  end

  // Data bytes
  assign lane = byte_index[1:0] - 2'd2;
  assign data_byte = byte_index >= 3'd2;
  assign read_addr = byte_data;
  assign write_addr = frame_addr;
  assign write_data[7:0] = (lane == 2'd0) ? byte_data : frame_data[7:0];
  assign write_data[15:8] = (lane == 2'd1) ? byte_data : frame_data[15:8];
  assign write_data[23:16] = (lane == 2'd2) ? byte_data : frame_data[23:16];
  assign write_data[31:24] = byte_data;
  assign write_en = byte_valid & (byte_index == 3'd5) & frame_serve & frame_write;

  assign value_byte = frame_value[8*lane +: 8];
  assign stored_byte = store_data[8*lane +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_write <= 1'b0;
      frame_serve <= 1'b0;
      frame_addr <= '0;
      frame_value <= '0;
      frame_data <= '0;
    end else if (byte_valid) begin
      if (byte_index == 3'd0) begin
        frame_write <= byte_data[7];
        frame_serve <= serve;
      end
      if (byte_index == 3'd1) begin
        frame_addr <= byte_data;
        frame_value <= read_data;
      end
      if (data_byte) begin
        frame_data <= write_data[23:0];
      end
    end
  end

  // Output register
  always_comb begin
    if (byte_index == 3'd0) begin
      forward = header_out;
    end else if (!data_byte || !frame_serve) begin
      forward = byte_data;
    end else if (frame_write && writable) begin
      forward = stored_byte;
    end else begin
      forward = value_byte;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= byte_valid;
      out_data <= byte_valid ? forward : 8'd0;
    end
  end

endmodule
