// Wanted-channel delay line, a circular buffer in the single-port RAM.
// Each slot with a word writes x_w(s), or zero with the missing flag in bit 24 for a gap, at
// the write pointer (RAM edge 8s+3) and reads the entry D slots behind it (RAM edge 8s+10,
// in the next slot's cycle 2). The read data is registered at the RAM pins and stays valid
// from 8s+12 to 8s+19. During the clear every cycle writes zero, so entries not written
// since then read as present and zero.
module hre_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        x_valid,
  input  logic [23:0] x_w,
  input  logic [7:0]  delay,
  input  logic        write_slot,
  input  logic        read_slot,
  input  logic        clear,
  input  logic [7:0]  clear_addr,
  output logic [23:0] w,
  output logic        missing
);

  logic [7:0]  wr_ptr_q;
  logic [7:0]  rd_addr_q;
  logic        mem_enable_q;
  logic        mem_write_q;
  logic        mem_read_q;
  logic [7:0]  mem_addr_q;
  logic [24:0] mem_wdata_q;
  logic [31:0] mem_rdata;
  logic [6:0]  mem_rdata_unused;
  logic [24:0] rdata_q;

  // Pointers
  hre_gated_register #(
    .WIDTH (8)
  ) u_wr_ptr (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_slot),
    .d       (wr_ptr_q + 8'd1),
    .q       (wr_ptr_q)
  );

  hre_gated_register #(
    .WIDTH (8)
  ) u_rd_addr (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_slot),
    .d       (wr_ptr_q - delay),
    .q       (rd_addr_q)
  );

  // RAM request registers
  // The write word loads in the clear too, where it takes zero.
  hre_gated_register #(
    .WIDTH (25)
  ) u_mem_wdata (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (clear || write_slot),
    .d       (clear ? 25'd0 : x_valid ? {1'b0, x_w} : {1'b1, 24'd0}),
    .q       (mem_wdata_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable_q <= 1'b0;
      mem_write_q <= 1'b0;
      mem_read_q <= 1'b0;
      mem_addr_q <= '0;
    end else if (clear) begin
      mem_enable_q <= 1'b1;
      mem_write_q <= 1'b1;
      mem_read_q <= 1'b0;
      mem_addr_q <= clear_addr;
    end else if (write_slot) begin
      mem_enable_q <= 1'b1;
      mem_write_q <= 1'b1;
      mem_read_q <= 1'b0;
      mem_addr_q <= wr_ptr_q;
    end else if (read_slot) begin
      mem_enable_q <= 1'b1;
      mem_write_q <= 1'b0;
      mem_read_q <= 1'b1;
      mem_addr_q <= rd_addr_q;
    end else begin
      mem_enable_q <= 1'b0;
      mem_write_q <= 1'b0;
      mem_read_q <= 1'b0;
    end
  end

  hre_ram_1p u_ram_dl (
    .clk    (clk),
    .enable (mem_enable_q),
    .write  (mem_write_q),
    .read   (mem_read_q),
    .addr   (mem_addr_q),
    .wdata  ({7'd0, mem_wdata_q}),
    .rdata  (mem_rdata)
  );

  // The read path leaves no room for logic, so these flops take the RAM pins every
  // cycle. The RAM holds its output between reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= mem_rdata[24:0];
    end
  end

  assign mem_rdata_unused = mem_rdata[31:25];
  assign w = rdata_q[23:0];
  assign missing = rdata_q[24];

endmodule
