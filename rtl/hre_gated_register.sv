// Register on clock gates of its own, in slices of at most four flops.
// Each slice has its own gate, all enabled by load, so that the layout can put every gate
// beside its flops in place of a leaf buffer. The kit's gate has drive strength 1, and four
// flops are what it drives within the clock slew limit where the placer spreads them. The
// flops take d on every edge of their gated clock, so load must be true exactly where the
// register loads.
module hre_gated_register #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Slices of equal size, the last one smaller
  localparam int SLICES = (WIDTH + 3) / 4;
  localparam int SIZE = (WIDTH + SLICES - 1) / SLICES;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * SIZE;
    localparam int HIGH = (LOW + SIZE < WIDTH) ? LOW + SIZE - 1 : WIDTH - 1;

    logic            clk_gated;
    logic [HIGH:LOW] slice_q;

    hre_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .clk_out (clk_gated)
    );

    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        slice_q <= RESET[HIGH:LOW];
      end else begin
        slice_q <= d[HIGH:LOW];
      end
    end

    assign q[HIGH:LOW] = slice_q;
  end

endmodule
