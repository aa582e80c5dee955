// Register ring: node and register file on clk_ring, with a handshake each way to clk_core.
// Each side sees the other's reset through a synchronizer of its own, and both handshakes
// are reset whole by either reset.
module hre_ring (
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_data,
  input  logic [7:0]  status,
  input  logic [31:0] err_power
);

  logic        core_up;
  logic        ring_up;
  logic        core_alive;
  logic        ring_alive;

  logic [7:0]  read_addr;
  logic [31:0] read_data;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [31:0] store_data;
  logic        writable;

  logic        send_ready;
  logic        send;
  logic [34:0] send_word;
  logic [39:0] core_status;

  // Peer resets
  // Each reset is first registered in its own domain, so the synchronizers take a flop
  // and not a reset net.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
    end
  end

  hre_sync u_core_alive_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (core_up),
    .q     (core_alive)
  );

  hre_sync u_ring_alive_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (ring_up),
    .q     (ring_alive)
  );

  // Node and registers
  hre_ring_node u_node (
    .clk        (clk_ring),
    .rst_n      (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .store_data (store_data),
    .writable   (writable)
  );

  hre_regfile u_regfile (
    .clk         (clk_ring),
    .rst_n       (ring_rst_n),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .write_en    (write_en),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .store_data  (store_data),
    .writable    (writable),
    .core_status (core_status),
    .core_alive  (core_alive),
    .send_ready  (send_ready),
    .send        (send),
    .send_word   (send_word)
  );

  // Register writes to the core
  hre_cfg_handshake u_cfg_handshake (
    .clk_ring   (clk_ring),
    .ring_rst_n (ring_rst_n),
    .core_alive (core_alive),
    .send       (send),
    .send_word  (send_word),
    .send_ready (send_ready),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .ring_alive (ring_alive),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data)
  );

  // Status snapshots from the core
  hre_status_handshake u_status_handshake (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .ring_alive (ring_alive),
    .status     (status),
    .err_power  (err_power),
    .clk_ring   (clk_ring),
    .ring_rst_n (ring_rst_n),
    .core_alive (core_alive),
    .snapshot   (core_status)
  );

endmodule
