// Per-canceller sequencing: slot start, contribute and adapt, and the two gate enables.
// The on and update states move through a planned copy, the current slot and two drain
// slots, and each gate stays open while any of the four is set. Two sample counters give
// contribute and adapt. Both restart in the first slot that the canceller runs after a slot
// in which it did not run, and the adapt count also restarts on a band or delay change.
module hre_seq_canceller #(
  parameter int TAPS = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       boundary,
  input  logic       load,
  input  logic       gates_open_next,
  input  logic       sample,
  input  logic       pending_on,
  input  logic       pending_freeze,
  input  logic       config_change,
  input  logic [7:0] plan_delay,
  output logic       slot_start,
  output logic       contribute,
  output logic       adapt,
  output logic       on,
  output logic       gate_enable,
  output logic       update_enable
);

  localparam int CONTRIBUTE_COUNT = TAPS + 4;
  localparam int CONTRIBUTE_WIDTH = $clog2(CONTRIBUTE_COUNT + 1);
  localparam logic [8:0] ADAPT_MARGIN = 9'(TAPS + 7);

  logic                        plan_on;
  logic                        plan_freeze;
  logic [2:0]                  on_history;
  logic [2:0]                  update_history;
  logic                        ran;
  logic [7:0]                  adapt_count;
  logic [CONTRIBUTE_WIDTH-1:0] contribute_count;

  logic                        plan_on_next;
  logic                        plan_freeze_next;
  logic                        plan_update_next;
  logic [2:0]                  on_history_next;
  logic [2:0]                  update_history_next;
  logic                        runs;
  logic                        restart;
  logic [7:0]                  adapt_count_next;
  logic [CONTRIBUTE_WIDTH-1:0] contribute_count_next;
  logic                        contribute_next;
  logic                        adapt_next;
  logic [1:0]                  plan;
  logic [8+CONTRIBUTE_WIDTH-1:0] counts;
  logic [8:0]                  slot_state;

  // Planned and current state
  assign plan_on_next = load ? pending_on : plan_on;
  assign plan_freeze_next = load ? pending_freeze : plan_freeze;
  assign plan_update_next = plan_on_next & !plan_freeze_next;
  assign on_history_next = boundary ? {plan_on, on_history[2:1]} : on_history;
  assign update_history_next = boundary ? {plan_on & !plan_freeze, update_history[2:1]} : update_history;

  hre_gated_register #(
    .WIDTH (2)
  ) u_plan (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load),
    .d       ({pending_on, pending_freeze}),
    .q       (plan)
  );

  assign plan_on = plan[1];
  assign plan_freeze = plan[0];
  assign on = on_history[2];

  // Gate enables
  // Each flop drives its gate alone, with no logic in between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
      update_enable <= 1'b0;
    end else begin
      gate_enable <= gates_open_next | plan_on_next | (|on_history_next);
      update_enable <= gates_open_next | plan_update_next | (|update_history_next);
    end
  end

  // Sample counters
  assign runs = sample & plan_on;
  assign restart = !ran | config_change;
  assign adapt_count_next = restart ? 8'd0 : adapt_count + {7'd0, adapt_count != 8'hFF};
  assign contribute_count_next = !ran ? '0 :
                                 contribute_count + CONTRIBUTE_WIDTH'(contribute_count != CONTRIBUTE_WIDTH'(CONTRIBUTE_COUNT));

  hre_gated_register #(
    .WIDTH (8 + CONTRIBUTE_WIDTH)
  ) u_counts (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (boundary & runs),
    .d       ({adapt_count_next, contribute_count_next}),
    .q       (counts)
  );

  assign adapt_count = counts[CONTRIBUTE_WIDTH +: 8];
  assign contribute_count = counts[CONTRIBUTE_WIDTH-1:0];

  // Slot controls
  assign contribute_next = runs & (contribute_count_next == CONTRIBUTE_WIDTH'(CONTRIBUTE_COUNT));
  assign adapt_next = runs & !plan_freeze & ({1'b0, adapt_count_next} >= {1'b0, plan_delay} + ADAPT_MARGIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= boundary & runs;
    end
  end

  // Histories, run flag and slot controls, all taken at the slot boundary
  hre_gated_register #(
    .WIDTH (9)
  ) u_slot_state (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (boundary),
    .d       ({on_history_next, update_history_next, runs, contribute_next, adapt_next}),
    .q       (slot_state)
  );

  assign on_history = slot_state[8:6];
  assign update_history = slot_state[5:3];
  assign ran = slot_state[2];
  assign contribute = slot_state[1];
  assign adapt = slot_state[0];

endmodule
