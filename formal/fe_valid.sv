// Front end as hre drives it, RTL against the mutant, both on the same clocks, resets and inputs
//
// The sequencer, the core reset synchronizer and u_cg_fe come from the RTL and are driven by
// the RTL front end, as in hre. x_valid is compared only in cycle 2 of a slot, because its two
// users read it nowhere else: the window shift of each canceller (hre_canceller, shift) and the
// write word of the delay line, whose load is the clear or write_slot and whose word ignores
// x_valid during the clear (hre_delay_line, u_mem_wdata, with write_slot from hre_out). Every
// other output is compared in every step.
//
// Environment, with its source:
// - clk_core toggles in every step. clk_adc is free and independent of it, in any order and
//   phase ("Hairstreak-HRE specification", "Clocks and crossings"). u_cg_fe is the kit cell's
//   own model, a latch open while the clock is low, ANDed with it.
// - rst_core_n and rst_adc_n are low in the first step and free after it, each released through
//   its own synchronizer as in hre ("Hairstreak-HRE specification", "Resets"). Asynchronous
//   resets act in their own step.
// - scan_en and scan_mode are 0 in the functional mode ("Hairstreak-HRE interface", "Ports").
// - Register writes, samples, adc_valid and the clip flag are free in every step.
// - The mutant's x_valid starts at any value of its own.
//
// The mutant's FIFO and DC removal are cut out and their outputs are taken from the RTL copy,
// whose inputs are asserted equal to the mutant's. That is sound for a mutant of hre_fe alone,
// whose FIFO and DC removal are the RTL modules: every output of both units is a function of
// their registers and resets alone, and both copies start from the same state (the FIFO words
// have no reset and start alike, any value) and take the same inputs in every earlier step. The
// one input that may differ is update, which is x_valid itself, and where it differs we assert
// that it changes no register: the shift is 0, so no estimate step is armed, and the step
// register already holds the step. Without the cut, abc pdr had not finished after 900 s.
module fe_valid_check #(
  parameter bit EVERY_CYCLE = 1'b0,
  parameter bit REACH = 1'b0
) (
  input  logic        clk_adc,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic        adc_valid,
  input  logic [71:0] adc_data,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        out_clip
);

  // Formal step and core clock
  (* gclk *) logic step;
  logic clk_core = 1'b0;
  logic first = 1'b1;

  always_ff @(posedge step) begin
    clk_core <= !clk_core;
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_core_n);
      assume (!rst_adc_n);
    end
  end

  // Resets
  logic core_rst_n;
  logic adc_rst_n;

  hre_reset_sync u_rs_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  hre_reset_sync u_rs_adc (
    .clk       (clk_adc),
    .rst_in_n  (rst_adc_n),
    .scan_mode (1'b0),
    .rst_out_n (adc_rst_n)
  );

  // Sequencer and front-end gate
  logic [2:0]  slot_cycle;
  logic        fe_run;
  logic        fe_rd;
  logic        fe_restart;
  logic [3:0]  dc_shift;
  logic        en_fe;
  logic        clk_fe;
  logic        fe_avail;
  logic        fe_marker;
  logic        fe_start;
  logic        fe_stopped;
  logic        fe_overflow;

  hre_seq u_seq (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .fe_avail       (fe_avail),
    .fe_marker      (fe_marker),
    .fe_start       (fe_start),
    .fe_stopped     (fe_stopped),
    .fe_overflow    (fe_overflow),
    .out_clip       (out_clip),
    .slot_cycle     (slot_cycle),
    .fe_run         (fe_run),
    .fe_rd          (fe_rd),
    .fe_restart     (fe_restart),
    .dc_shift       (dc_shift),
    .h3_slot_start  (),
    .h3_band        (),
    .h3_contribute  (),
    .h3_adapt       (),
    .h5_slot_start  (),
    .h5_band        (),
    .h5_contribute  (),
    .h5_adapt       (),
    .lms_mu         (),
    .lms_leak       (),
    .out_slot_start (),
    .delay          (),
    .clear          (),
    .clear_addr     (),
    .en_fe          (en_fe),
    .en_h3          (),
    .en_h5          (),
    .en_out         (),
    .en_h3_upd      (),
    .en_h5_upd      (),
    .status         ()
  );

  hre_clock_gate u_cg_fe (
    .clk     (clk_core),
    .enable  (en_fe),
    .scan_en (1'b0),
    .clk_out (clk_fe)
  );

  // Both copies
  logic        x_valid;
  logic [23:0] x_w;
  logic [23:0] x_h3;
  logic [23:0] x_h5;
  logic        mutant_avail;
  logic        mutant_marker;
  logic        mutant_start;
  logic        mutant_stopped;
  logic        mutant_overflow;
  logic        mutant_x_valid;
  logic [23:0] mutant_x_w;
  logic [23:0] mutant_x_h3;
  logic [23:0] mutant_x_h5;

  hre_fe u_fe (
    .clk_adc     (clk_adc),
    .adc_rst_n   (adc_rst_n),
    .adc_valid   (adc_valid),
    .adc_data    (adc_data),
    .clk         (clk_fe),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .fe_run      (fe_run),
    .fe_rd       (fe_rd),
    .fe_restart  (fe_restart),
    .dc_shift    (dc_shift),
    .fe_avail    (fe_avail),
    .fe_marker   (fe_marker),
    .fe_start    (fe_start),
    .fe_stopped  (fe_stopped),
    .fe_overflow (fe_overflow),
    .x_valid     (x_valid),
    .x_w         (x_w),
    .x_h3        (x_h3),
    .x_h5        (x_h5)
  );

  hre_fe_mutant u_fe_mutant (
    .clk_adc     (clk_adc),
    .adc_rst_n   (adc_rst_n),
    .adc_valid   (adc_valid),
    .adc_data    (adc_data),
    .clk         (clk_fe),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .fe_run      (fe_run),
    .fe_rd       (fe_rd),
    .fe_restart  (fe_restart),
    .dc_shift    (dc_shift),
    .fe_avail    (mutant_avail),
    .fe_marker   (mutant_marker),
    .fe_start    (mutant_start),
    .fe_stopped  (mutant_stopped),
    .fe_overflow (mutant_overflow),
    .x_valid     (mutant_x_valid),
    .x_w         (mutant_x_w),
    .x_h3        (mutant_x_h3),
    .x_h5        (mutant_x_h5)
  );

  // Shared FIFO. Each tie constrains only a free value of its own, which the configuration
  // checks, so REACH drops the ties with the properties.
  always_comb begin
    if (!REACH) begin
      assume (u_fe_mutant.u_fifo.writer_on == u_fe.u_fifo.writer_on);
      assume (u_fe_mutant.u_fifo.writer_ready == u_fe.u_fifo.writer_ready);
      assume (u_fe_mutant.u_fifo.fill == u_fe.u_fifo.fill);
      assume (u_fe_mutant.u_fifo.overflow == u_fe.u_fifo.overflow);
      assume (u_fe_mutant.u_fifo.rdata == u_fe.u_fifo.rdata);
      assert (u_fe_mutant.u_fifo.enable == u_fe.u_fifo.enable);
      assert (u_fe_mutant.u_fifo.read == u_fe.u_fifo.read);
      assert (u_fe_mutant.u_fifo.flush == u_fe.u_fifo.flush);
    end
  end

  // Shared DC removal
  for (genvar n = 0; n < 6; n++) begin : g_dc
    always_comb begin
      if (!REACH) begin
        assume (u_fe_mutant.g_dc[n].u_dc.result == u_fe.g_dc[n].u_dc.result);
        assert (u_fe_mutant.g_dc[n].u_dc.load == u_fe.g_dc[n].u_dc.load);
        assert (u_fe_mutant.g_dc[n].u_dc.shift == u_fe.g_dc[n].u_dc.shift);
        assert (u_fe_mutant.g_dc[n].u_dc.sample == u_fe.g_dc[n].u_dc.sample);
      end
      if (!REACH && u_fe_mutant.g_dc[n].u_dc.update != u_fe.g_dc[n].u_dc.update) begin
        assert (u_fe.g_dc[n].u_dc.shift == 4'd0);
        assert (u_fe.g_dc[n].u_dc.step == u_fe.g_dc[n].u_dc.step_q);
      end
    end
  end

  // Outputs. EVERY_CYCLE compares x_valid in every step out of reset, where the mutant does
  // show. REACH claims that no slot ever raises x_valid, which must fail, so the compared cycles
  // exist. It drops the other properties, whose cones slow the search for that deep trace.
  always_comb begin
    if (REACH) begin
      assert (!(slot_cycle == 3'd2 && x_valid));
    end else begin
      assert (mutant_avail == fe_avail);
      assert (mutant_marker == fe_marker);
      assert (mutant_start == fe_start);
      assert (mutant_stopped == fe_stopped);
      assert (mutant_overflow == fe_overflow);
      assert (mutant_x_w == x_w);
      assert (mutant_x_h3 == x_h3);
      assert (mutant_x_h5 == x_h5);
      if (slot_cycle == 3'd2 || (EVERY_CYCLE && core_rst_n)) begin
        assert (mutant_x_valid == x_valid);
      end
    end
  end

endmodule
