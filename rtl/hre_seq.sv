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

  // Pending copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_run <= 1'b0;
      pending_h3_enable <= 1'b0;
      pending_h5_enable <= 1'b0;
      pending_h3_freeze <= 1'b0;
      pending_h5_freeze <= 1'b0;
      pending_band <= '0;
      pending_h3_mask <= '1;
      pending_h5_mask <= '1;
      pending_delay <= 8'd8;
      pending_mu <= 4'd10;
      pending_leak <= '0;
      pending_dc <= 4'd10;
    end else if (cfg_valid) begin
      case (cfg_addr)
        ADDR_CTRL: begin
          pending_run <= cfg_data[0];
          pending_h3_enable <= cfg_data[1];
          pending_h5_enable <= cfg_data[2];
          pending_h3_freeze <= cfg_data[3];
          pending_h5_freeze <= cfg_data[4];
        end
        ADDR_BAND: begin
          pending_band <= cfg_data[4:0];
        end
        ADDR_H3_MASK: begin
          pending_h3_mask <= cfg_data;
        end
        ADDR_H5_MASK: begin
          pending_h5_mask <= cfg_data;
        end
        ADDR_DELAY: begin
          pending_delay <= cfg_data[7:0];
        end
        ADDR_LMS: begin
          pending_mu <= cfg_data[3:0];
          pending_leak <= cfg_data[12:8];
        end
        ADDR_DC: begin
          pending_dc <= cfg_data[3:0];
        end
        default: begin
        end
      endcase
    end
  end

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
      clear_drain <= 1'b0;
    end else begin
      clear <= clear_next;
      clear_started <= clear_started | clear;
      clear_addr <= clear_addr + {7'd0, clear};
      clear_drain <= clear_drain_next;
    end
  end

  // Planned and current configuration
  // Pending values wait for the end of the clear.
  assign load = boundary & !clear;
  assign plan_run_next = load ? pending_run : plan_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_run <= 1'b0;
      plan_band <= '0;
      plan_delay <= 8'd8;
      plan_mu <= 4'd10;
      plan_leak <= '0;
      plan_dc <= 4'd10;
    end else if (load) begin
      plan_run <= pending_run;
      plan_band <= pending_band;
      plan_delay <= pending_delay;
      plan_mu <= pending_mu;
      plan_leak <= pending_leak;
      plan_dc <= pending_dc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band <= '0;
      delay <= 8'd8;
      lms_mu <= 4'd10;
      lms_leak <= '0;
      dc_shift <= 4'd10;
    end else if (boundary) begin
      band <= plan_band;
      delay <= plan_delay;
      lms_mu <= plan_mu;
      lms_leak <= plan_leak;
      dc_shift <= plan_dc;
    end
  end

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
      fe_run <= 1'b0;
      streaming <= 1'b0;
      stopping <= 1'b0;
      stop_slots <= '0;
      fe_rd <= 1'b0;
      fe_restart <= 1'b0;
    end else begin
      fe_run <= fe_run_next;
      streaming <= accept_start | (streaming & !(boundary & !word));
      stopping <= stopping_next;
      stop_slots <= stop_slots_next;
      fe_rd <= word;
      fe_restart <= boundary & streaming & plan_run & !fe_avail;
    end
  end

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
