// Reset synchronizer, asserted asynchronously and released on the clock
module hre_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // Shift mode takes the port directly, so the chains never see a reset
  assign rst_out_n = scan_mode ? rst_in_n : stage_q[1];

endmodule
