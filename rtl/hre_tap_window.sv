// Tap window of one reference, position 0 newest
module hre_tap_window #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shift,
  input  logic [23:0] x,
  input  logic [2:0]  upd_pair,
  input  logic [2:0]  fir_pair,
  output logic [23:0] upd_even,
  output logic [23:0] upd_odd,
  output logic [23:0] fir_even,
  output logic [23:0] fir_odd
);

  localparam int DEPTH = TAPS + 4;
  localparam int PAIRS = TAPS / 2;

  logic [23:0] window [DEPTH];

  // Each position on its own gates, loaded with the shift. Reset to zero, so that the
  // replica is defined while the window fills.
  for (genvar k = 0; k < DEPTH; k++) begin : g_window
    logic [23:0] next;

    if (k == 0) begin : g_newest
      assign next = x;
    end else begin : g_older
      assign next = window[k - 1];
    end

    hre_gated_register #(
      .WIDTH (24)
    ) u_sample (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (shift),
      .d       (next),
      .q       (window[k])
    );
  end

  // Samples of each pair
  logic [23:0] upd_even_at [8];
  logic [23:0] upd_odd_at [8];
  logic [23:0] fir_even_at [8];
  logic [23:0] fir_odd_at [8];

  for (genvar j = 0; j < 8; j++) begin : g_pair
    if (j == 0) begin : g_head
      // The step of pair 0 is formed in cycle 2, before the window shifts, so its
      // taps 3 and 4 are still at positions 2 and 3.
      assign upd_even_at[j] = window[2];
      assign upd_odd_at[j]  = window[3];
      assign fir_even_at[j] = window[0];
      assign fir_odd_at[j]  = window[1];
    end else if (j < PAIRS) begin : g_used
      assign upd_even_at[j] = window[2 * j + 3];
      assign upd_odd_at[j]  = window[2 * j + 4];
      assign fir_even_at[j] = window[2 * j];
      assign fir_odd_at[j]  = window[2 * j + 1];
    end else begin : g_unused
      assign upd_even_at[j] = '0;
      assign upd_odd_at[j]  = '0;
      assign fir_even_at[j] = '0;
      assign fir_odd_at[j]  = '0;
    end
  end

  assign upd_even = upd_even_at[upd_pair];
  assign upd_odd  = upd_odd_at[upd_pair];
  assign fir_even = fir_even_at[fir_pair];
  assign fir_odd  = fir_odd_at[fir_pair];

endmodule
