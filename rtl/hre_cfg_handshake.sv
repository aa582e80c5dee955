// Register writes from clk_ring to clk_core by toggle handshake. The ring side flips its
// request together with a held word, and the core side registers the word and pulses
// cfg_valid when the synchronized request differs from its acknowledge, which then follows
// the request. While either side sees the other in reset it forces its own toggle to zero.
module hre_cfg_handshake (
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        core_alive,
  input  logic        send,
  input  logic [34:0] send_word,
  output logic        send_ready,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        ring_alive,
  output logic        cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_data
);

  logic        request;
  logic [34:0] word;
  logic [2:0]  address;
  logic        acknowledge;
  logic        request_synced;
  logic        acknowledge_synced;
  logic        take;

  // Ring side
  assign send_ready = (request == acknowledge_synced);

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (!core_alive) begin
      request <= 1'b0;
    end else if (send & send_ready) begin
      request <= !request;
    end
  end

  // The word is only read while the toggles differ, so it needs no reset
  always_ff @(posedge clk_ring) begin
    if (send & send_ready) begin
      word <= send_word;
    end
  end

  hre_sync u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // Core side
  // The request takes one stage more than ring_alive, so a toggle that a ring reset clears
  // always finds ring_alive already low and is never taken as a write.
  hre_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign take = ring_alive & (request_synced != acknowledge);

  assign cfg_addr = {1'b0, address};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
      address <= '0;
      cfg_data <= '0;
    end else begin
      acknowledge <= request_synced;
      cfg_valid <= take;
      if (take) begin
        address <= word[34:32];
        cfg_data <= word[31:0];
      end
    end
  end

endmodule
