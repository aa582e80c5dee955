// Harmonic canceller: tap window, coefficient RAMs, LMS update and replica FIR
//
// A running slot works through its taps in pairs, pair j starting in cycle j of the slot.
// Each pair walks down a fixed pipeline (RAM read, two update stages, write back and FIR
// operands, two multiply stages, accumulate) with a small token that carries its valid bit,
// its write permission and its RAM address, so the last pairs of one slot can overlap the
// first pairs of the next. The replica of slot s is ready in cycle 8s+16.
module hre_canceller #(
  parameter int TAPS = 16
) (
  input  logic        clk,
  input  logic        clk_upd,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slot_cycle,
  input  logic        slot_start,
  input  logic [4:0]  band,
  input  logic        contribute,
  input  logic        adapt,
  input  logic [3:0]  mu,
  input  logic [4:0]  leak,
  input  logic        x_valid,
  input  logic [23:0] x,
  input  logic        err_valid,
  input  logic        err_sign_i,
  input  logic        err_sign_q,
  input  logic        clear,
  input  logic [7:0]  clear_addr,
  output logic        rep_valid,
  output logic [20:0] rep_i,
  output logic [20:0] rep_q
);

  localparam int PAIRS = TAPS / 2;

  // Slot settings, taken in cycle 0
  logic first_cycle;
  logic slot_run;
  logic slot_adapt;
  logic slot_contribute;

  assign first_cycle = (slot_cycle == 3'd0);

  logic [2:0] slot_settings;

  hre_gated_register #(
    .WIDTH (3)
  ) u_slot_settings (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (first_cycle),
    .d       ({slot_start, adapt, contribute}),
    .q       (slot_settings)
  );

  assign slot_run        = slot_settings[2];
  assign slot_adapt      = slot_settings[1];
  assign slot_contribute = slot_settings[0];

  // Pair issue
  logic issue;
  logic issue_write;

  assign issue       = first_cycle ? slot_start : slot_run && ({1'b0, slot_cycle} < 4'(PAIRS));
  assign issue_write = issue && (first_cycle ? adapt : slot_adapt);

  // Stage 1: port B address. The band field is loaded only with slot_start and serves
  // as the slot's band register for pairs 1 and up.
  logic       rd_en;
  logic       rd_write;
  logic [2:0] rd_pair;
  logic [4:0] rd_band;
  logic [7:0] rd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en    <= 1'b0;
      rd_write <= 1'b0;
      rd_pair  <= '0;
    end else begin
      rd_en    <= issue;
      rd_write <= issue_write;
      rd_pair  <= slot_cycle;
    end
  end

  hre_gated_register #(
    .WIDTH (5)
  ) u_rd_band (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (slot_start),
    .d       (band),
    .q       (rd_band)
  );

  assign rd_addr = {rd_band, rd_pair};

  // Stages 2 to 4: read registers, then the two update stages
  logic       read_valid;
  logic       read_write;
  logic [7:0] read_addr;
  logic       upd_valid;
  logic       upd_write;
  logic [7:0] upd_addr;
  logic       sum_valid;
  logic       sum_write;
  logic [7:0] sum_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_write <= 1'b0;
      read_addr  <= '0;
      upd_valid  <= 1'b0;
      upd_write  <= 1'b0;
      upd_addr   <= '0;
      sum_valid  <= 1'b0;
      sum_write  <= 1'b0;
      sum_addr   <= '0;
    end else begin
      read_valid <= rd_en;
      read_write <= rd_write;
      read_addr  <= rd_addr;
      upd_valid  <= read_valid;
      upd_write  <= read_write;
      upd_addr   <= read_addr;
      sum_valid  <= upd_valid;
      sum_write  <= upd_write;
      sum_addr   <= upd_addr;
    end
  end

  // Stage 5: port A write and FIR operands. The clear shares port A and wins.
  logic       wr_en;
  logic       wr_zero;
  logic [7:0] wr_addr;
  logic       operand_valid;
  logic       operand_first;
  logic       operand_updated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en           <= 1'b0;
      wr_zero         <= 1'b0;
      wr_addr         <= '0;
      operand_valid   <= 1'b0;
      operand_first   <= 1'b0;
      operand_updated <= 1'b0;
    end else begin
      wr_en           <= clear || sum_write;
      wr_zero         <= clear;
      wr_addr         <= clear ? clear_addr : sum_addr;
      operand_valid   <= sum_valid;
      operand_first   <= (sum_addr[2:0] == 3'd0);
      operand_updated <= sum_write;
    end
  end

  // Replica strobe in cycle 8s+16, cycle 0 of slot s+2
  logic rep_arm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_arm   <= 1'b0;
      rep_valid <= 1'b0;
    end else begin
      if (slot_cycle == 3'd7)
        rep_arm <= slot_run && slot_contribute;
      rep_valid <= (slot_cycle == 3'd7) && rep_arm;
    end
  end

  // Tap window
  logic        shift;
  logic [23:0] upd_even;
  logic [23:0] upd_odd;
  logic [23:0] fir_even;
  logic [23:0] fir_odd;

  assign shift = slot_run && (slot_cycle == 3'd2) && x_valid;

  hre_tap_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .shift    (shift),
    .x        (x),
    .upd_pair (read_addr[2:0]),
    .fir_pair (upd_addr[2:0]),
    .upd_even (upd_even),
    .upd_odd  (upd_odd),
    .fir_even (fir_even),
    .fir_odd  (fir_odd)
  );

  // Coefficient RAMs
  logic [31:0] ram_ie;
  logic [31:0] ram_qe;
  logic [31:0] ram_io;
  logic [31:0] ram_qo;
  logic [31:0] upd_ie;
  logic [31:0] upd_qe;
  logic [31:0] upd_io;
  logic [31:0] upd_qo;
  logic [31:0] wr_ie;
  logic [31:0] wr_qe;
  logic [31:0] wr_io;
  logic [31:0] wr_qo;

  assign wr_ie = wr_zero ? '0 : upd_ie;
  assign wr_qe = wr_zero ? '0 : upd_qe;
  assign wr_io = wr_zero ? '0 : upd_io;
  assign wr_qo = wr_zero ? '0 : upd_qo;

  hre_ram_2p u_ram_ie (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_ie),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (ram_ie)
  );

  hre_ram_2p u_ram_qe (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_qe),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (ram_qe)
  );

  hre_ram_2p u_ram_io (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_io),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (ram_io)
  );

  hre_ram_2p u_ram_qo (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_qo),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (ram_qo)
  );

  // LMS update
  logic        step_load;
  logic        leak_load;
  logic [13:0] coef_ie;
  logic [13:0] coef_qe;
  logic [13:0] coef_io;
  logic [13:0] coef_qo;

  // We copy the slot's sign and mu in cycle 1, because pair 0 forms its step in cycle 2, and
  // the leak in cycle 2 for its first update stage in cycle 3. Errors arrive in cycle 6, so
  // the sign copied in cycle 1 is that of e(s-3), as it would be in any cycle up to 6.
  assign step_load = slot_run && (slot_cycle == 3'd1);
  assign leak_load = slot_run && (slot_cycle == 3'd2);

  hre_lms u_lms (
    .clk          (clk),
    .clk_upd      (clk_upd),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .err_valid    (err_valid),
    .err_sign_i   (err_sign_i),
    .err_sign_q   (err_sign_q),
    .step_load    (step_load),
    .leak_load    (leak_load),
    .mu           (mu),
    .leak         (leak),
    .x_even       (upd_even),
    .x_odd        (upd_odd),
    .ram_ie       (ram_ie),
    .ram_qe       (ram_qe),
    .ram_io       (ram_io),
    .ram_qo       (ram_qo),
    .coef_ie      (coef_ie),
    .coef_qe      (coef_qe),
    .coef_io      (coef_io),
    .coef_qo      (coef_qo),
    .upd_ie       (upd_ie),
    .upd_qe       (upd_qe),
    .upd_io       (upd_io),
    .upd_qo       (upd_qo)
  );

  // Replica FIR
  hre_fir u_fir (
    .clk         (clk),
    .rst_n       (rst_n),
    .x_even      (fir_even),
    .x_odd       (fir_odd),
    .stored_ie   (coef_ie),
    .stored_qe   (coef_qe),
    .stored_io   (coef_io),
    .stored_qo   (coef_qo),
    .updated_ie  (upd_ie[31:18]),
    .updated_qe  (upd_qe[31:18]),
    .updated_io  (upd_io[31:18]),
    .updated_qo  (upd_qo[31:18]),
    .use_updated (operand_updated),
    .pair_valid  (operand_valid),
    .pair_first  (operand_first),
    .rep_i       (rep_i),
    .rep_q       (rep_q)
  );

endmodule
