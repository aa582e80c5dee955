// Behavioural model of the kit's test-enable clock gate, for the proofs only
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
