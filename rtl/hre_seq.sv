// Slot sequencer. A slot is eight core cycles, and in its last cycle we decide whether the
// next slot reads a word, and whether that word is a sample for the cancellers or a gap.
// Register writes land in a pending copy, which moves to a planned copy at a slot boundary
// and is in force one boundary later, so every gate enable can open a whole slot before the
// slot that needs it. After reset we clear the RAMs for 256 cycles with every gate open, and
// fe_start re-phases the slot counter.
module hre_seq #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        fe_avail,
  input  logic        fe_marker,
  input  logic        fe_start,
  input  logic        fe_stopped,
  input  logic        fe_overflow,
  input  logic        out_clip,
  output logic [2:0]  slot_cycle,
  output logic        fe_run,
  output logic        fe_rd,
  output logic        fe_restart,
  output logic [3:0]  dc_shift,
  output logic        h3_slot_start,
  output logic [4:0]  h3_band,
  output logic        h3_contribute,
  output logic        h3_adapt,
  output logic        h5_slot_start,
  output logic [4:0]  h5_band,
  output logic        h5_contribute,
  output logic        h5_adapt,
  output logic [3:0]  lms_mu,
  output logic [4:0]  lms_leak,
  output logic        out_slot_start,
  output logic [7:0]  delay,
  output logic        clear,
  output logic [7:0]  clear_addr,
  output logic        en_fe,
  output logic        en_h3,
  output logic        en_h5,
  output logic        en_out,
  output logic        en_h3_upd,
  output logic        en_h5_upd,
  output logic [7:0]  status
);

  localparam logic [3:0] ADDR_CTRL = 4'd1;
  localparam logic [3:0] ADDR_BAND = 4'd2;
  localparam logic [3:0] ADDR_H3_MASK = 4'd3;
  localparam logic [3:0] ADDR_H5_MASK = 4'd4;
  localparam logic [3:0] ADDR_DELAY = 4'd5;
  localparam logic [3:0] ADDR_LMS = 4'd6;
  localparam logic [3:0] ADDR_DC = 4'd7;

  logic        write_ctrl;
  logic        write_band;
  logic        write_h3_mask;
  logic        write_h5_mask;
  logic        write_delay;
  logic        write_lms;
  logic        write_dc;
  logic [4:0]  pending_ctrl;
  logic [8:0]  pending_lms;
  logic        pending_run;
  logic        pending_h3_enable;
  logic        pending_h5_enable;
  logic        pending_h3_freeze;
  logic        pending_h5_freeze;
  logic [4:0]  pending_band;
  logic [31:0] pending_h3_mask;
  logic [31:0] pending_h5_mask;
  logic [7:0]  pending_delay;
  logic [3:0]  pending_mu;
  logic [4:0]  pending_leak;
  logic [3:0]  pending_dc;

  logic        plan_run;
  logic [4:0]  plan_band;
  logic [7:0]  plan_delay;
  logic [3:0]  plan_mu;
  logic [4:0]  plan_leak;
  logic [3:0]  plan_dc;
  logic [4:0]  band;
  logic [26:0] plan;
  logic [25:0] current;
  logic [4:0]  slot_state;

  logic        boundary;
  logic        load;
  logic        plan_run_next;
  logic        clear_next;
  logic        clear_started;
  logic        clear_drain;
  logic        clear_drain_next;
  logic        gates_open_next;
  logic        accept_start;
  logic        word;
  logic        sample;
  logic        streaming;
  logic        fe_run_next;
  logic        fe_stop;
  logic        stopping;
  logic        stopping_next;
  logic [1:0]  stop_slots;
  logic [1:0]  stop_slots_next;
  logic        config_change;
  logic        h3_on;
  logic        h5_on;
  logic        clipped;

  // Pending copy, one register for each address
  assign write_ctrl = cfg_valid && (cfg_addr == ADDR_CTRL);
  assign write_band = cfg_valid && (cfg_addr == ADDR_BAND);
  assign write_h3_mask = cfg_valid && (cfg_addr == ADDR_H3_MASK);
  assign write_h5_mask = cfg_valid && (cfg_addr == ADDR_H5_MASK);
  assign write_delay = cfg_valid && (cfg_addr == ADDR_DELAY);
  assign write_lms = cfg_valid && (cfg_addr == ADDR_LMS);
  assign write_dc = cfg_valid && (cfg_addr == ADDR_DC);

  hre_gated_register #(
    .WIDTH (5)
  ) u_pending_ctrl (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_ctrl),
    .d       (cfg_data[4:0]),
    .q       (pending_ctrl)
  );

  assign pending_run = pending_ctrl[0];
  assign pending_h3_enable = pending_ctrl[1];
  assign pending_h5_enable = pending_ctrl[2];
  assign pending_h3_freeze = pending_ctrl[3];
  assign pending_h5_freeze = pending_ctrl[4];

  hre_gated_register #(
    .WIDTH (5)
  ) u_pending_band (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_band),
    .d       (cfg_data[4:0]),
    .q       (pending_band)
  );

  hre_gated_register #(
    .WIDTH (32),
    .RESET ('1)
  ) u_pending_h3_mask (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_h3_mask),
    .d       (cfg_data),
    .q       (pending_h3_mask)
  );

  hre_gated_register #(
    .WIDTH (32),
    .RESET ('1)
  ) u_pending_h5_mask (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_h5_mask),
    .d       (cfg_data),
    .q       (pending_h5_mask)
  );

  hre_gated_register #(
    .WIDTH (8),
    .RESET (8'd8)
  ) u_pending_delay (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_delay),
    .d       (cfg_data[7:0]),
    .q       (pending_delay)
  );

  hre_gated_register #(
    .WIDTH (9),
    .RESET ({5'd0, 4'd10})
  ) u_pending_lms (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_lms),
    .d       ({cfg_data[12:8], cfg_data[3:0]}),
    .q       (pending_lms)
  );

  assign pending_leak = pending_lms[8:4];
  assign pending_mu = pending_lms[3:0];

  hre_gated_register #(
    .WIDTH (4),
    .RESET (4'd10)
  ) u_pending_dc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write_dc),
    .d       (cfg_data[3:0]),
    .q       (pending_dc)
  );

  // Slot counter
  // fe_start forces cycle 7 next, so cycle 0 of the first slot comes two cycles after it
  assign boundary = (slot_cycle == 3'd7);
  assign accept_start = fe_start & fe_run & !streaming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 3'd7;
    end else if (accept_start) begin
      slot_cycle <= 3'd7;
    end else begin
      slot_cycle <= slot_cycle + 3'd1;
    end
  end

  // Coefficient clear
  // The gate enables reset closed, because the kit has no set flop and an inverter would
  // sit between flop and gate. So the clear starts one cycle after reset, when the gates
  // pass their first edge, and the slot counter resets to 7 to align it with slot 0. The
  // gates stay open for one slot after the clear, for units that register clear first.
  assign clear_next = clear ? (clear_addr != 8'hFF) : !clear_started;
  assign clear_drain_next = boundary ? clear : clear_drain;
  assign gates_open_next = clear_next | clear_drain_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      clear_started <= 1'b0;
      clear_addr <= '0;
    end else begin
      clear <= clear_next;
      clear_started <= clear_started | clear;
      clear_addr <= clear_addr + {7'd0, clear};
    end
  end

  // Planned and current configuration
  // Pending values wait for the end of the clear.
  assign load = boundary & !clear;
  assign plan_run_next = load ? pending_run : plan_run;

  hre_gated_register #(
    .WIDTH (27),
    .RESET ({1'b0, 5'd0, 8'd8, 4'd10, 5'd0, 4'd10})
  ) u_plan (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load),
    .d       ({pending_run, pending_band, pending_delay, pending_mu, pending_leak, pending_dc}),
    .q       (plan)
  );

  assign plan_run = plan[26];
  assign plan_band = plan[25:21];
  assign plan_delay = plan[20:13];
  assign plan_mu = plan[12:9];
  assign plan_leak = plan[8:4];
  assign plan_dc = plan[3:0];

  hre_gated_register #(
    .WIDTH (26),
    .RESET ({5'd0, 8'd8, 4'd10, 5'd0, 4'd10})
  ) u_current (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (boundary),
    .d       ({plan_band, plan_delay, plan_mu, plan_leak, plan_dc}),
    .q       (current)
  );

  assign band = current[25:21];
  assign delay = current[20:13];
  assign lms_mu = current[12:9];
  assign lms_leak = current[8:4];
  assign dc_shift = current[3:0];

  assign h3_band = band;
  assign h5_band = band;

  // Front-end control
  // A slot reads a word only while we stream, and a slot without one while running sends
  // the reader back to its fill (fe_restart). A word whose marker is 0 makes a gap slot,
  // which keeps the stream going but runs no canceller.
  assign word = boundary & streaming & plan_run & fe_avail;
  assign sample = word & fe_marker;
  assign fe_stop = boundary & fe_run & !plan_run;
  assign fe_run_next = boundary ? plan_run & (fe_run | !stopping) : fe_run;
  assign stop_slots_next = fe_stop ? 2'd3 : stop_slots - {1'b0, boundary & (stop_slots != 2'd0)};
  assign stopping_next = fe_stop | (stopping & !(boundary & (stop_slots == 2'd0) & fe_stopped));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      fe_rd <= 1'b0;
      fe_restart <= 1'b0;
    end else begin
      streaming <= accept_start | (streaming & !(boundary & !word));
      fe_rd <= word;
      fe_restart <= boundary & streaming & plan_run & !fe_avail;
    end
  end

  // Run, stop and clear-drain state, which changes only at a slot boundary
  hre_gated_register #(
    .WIDTH (5)
  ) u_slot_state (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (boundary),
    .d       ({fe_run_next, stopping_next, stop_slots_next, clear_drain_next}),
    .q       (slot_state)
  );

  assign fe_run = slot_state[4];
  assign stopping = slot_state[3];
  assign stop_slots = slot_state[2:1];
  assign clear_drain = slot_state[0];

  assign out_slot_start = fe_rd;

  // Front-end and output gates
  // The front end stays open until the reader reports the writer stopped, the output
  // for three slots after the last slot with a word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_fe <= 1'b0;
      en_out <= 1'b0;
    end else begin
      en_fe <= gates_open_next | plan_run_next | fe_run_next | stopping_next;
      en_out <= gates_open_next | plan_run_next | fe_run_next | (stop_slots_next != 2'd0);
    end
  end

  // Cancellers
  assign config_change = (plan_band != band) | (plan_delay != delay);

  hre_seq_canceller #(
    .TAPS (TAPS)
  ) u_h3_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .boundary        (boundary),
    .load            (load),
    .gates_open_next (gates_open_next),
    .sample          (sample),
    .pending_on      (pending_run & pending_h3_enable & pending_h3_mask[pending_band]),
    .pending_freeze  (pending_h3_freeze),
    .config_change   (config_change),
    .plan_delay      (plan_delay),
    .slot_start      (h3_slot_start),
    .contribute      (h3_contribute),
    .adapt           (h3_adapt),
    .on              (h3_on),
    .gate_enable     (en_h3),
    .update_enable   (en_h3_upd)
  );

  hre_seq_canceller #(
    .TAPS (TAPS)
  ) u_h5_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .boundary        (boundary),
    .load            (load),
    .gates_open_next (gates_open_next),
    .sample          (sample),
    .pending_on      (pending_run & pending_h5_enable & pending_h5_mask[pending_band]),
    .pending_freeze  (pending_h5_freeze),
    .config_change   (config_change),
    .plan_delay      (plan_delay),
    .slot_start      (h5_slot_start),
    .contribute      (h5_contribute),
    .adapt           (h5_adapt),
    .on              (h5_on),
    .gate_enable     (en_h5),
    .update_enable   (en_h5_upd)
  );

  // Clipped output words
  // The flag runs on the free core clock, so a CTRL write clears it in idle too. A clipped
  // word in the cycle of the clear sets it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped <= 1'b0;
    end else if (out_clip) begin
      clipped <= 1'b1;
    end else if (cfg_valid && cfg_addr == ADDR_CTRL) begin
      clipped <= 1'b0;
    end
  end

  // Status
  assign status = {2'b00, clipped, fe_overflow, h5_on, h3_on, streaming, clear};

endmodule
