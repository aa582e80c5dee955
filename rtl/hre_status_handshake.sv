// Status snapshots from clk_core to clk_ring by toggle handshake. The core side takes a
// new snapshot of {STATUS, ERRPOW} as soon as the last one is acknowledged, and the ring
// side keeps the latest one for reads. A snapshot seen while the core is in reset reads 0.
module hre_status_handshake (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        ring_alive,
  input  logic [7:0]  status,
  input  logic [31:0] err_power,

  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        core_alive,
  output logic [39:0] snapshot
);

  logic        request;
  logic [39:0] word;
  logic        acknowledge;
  logic        request_synced;
  logic        acknowledge_synced;
  logic        idle;

  // Core side
  assign idle = (request == acknowledge_synced);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (!ring_alive) begin
      request <= 1'b0;
    end else if (idle) begin
      request <= !request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (idle) begin
      word <= {status, err_power};
    end
  end

  hre_sync u_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // Ring side
  hre_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
      snapshot <= '0;
    end else begin
      acknowledge <= request_synced;
      if (!core_alive) begin
        snapshot <= '0;
      end else if (request_synced != acknowledge) begin
        snapshot <= word;
      end
    end
  end

endmodule
