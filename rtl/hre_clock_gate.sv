// Clock gate on the kit's test-enable cell
module hre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_out
);

  sg13g2_slgcp_1 u_icg (
    .GATE (enable),
    .CLK  (clk),
    .SCE  (scan_en),
    .GCLK (clk_out)
  );

endmodule
