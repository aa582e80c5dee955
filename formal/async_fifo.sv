// ADC word FIFO, RTL against the mutant, both on the same clocks, resets and inputs
//
// Environment, with its source:
// - clk_adc and the front-end clock are free and independent, in any order and phase ("Hairstreak-
//   HRE specification", "Clocks and crossings"). The front-end clock passes the kit cell's own
//   model of u_cg_fe with a free enable, and the core reset synchronizer runs on the ungated clock,
//   as in hre.
// - rst_adc_n and rst_core_n are low in the first step and free after it, each released through its
//   own synchronizer as in hre ("Hairstreak-HRE specification", "Resets"). Asynchronous resets act
//   in their own step.
// - scan_en and scan_mode are 0 in the functional mode ("Hairstreak-HRE interface", "Ports").
// - Every data and control input is free in every step, a superset of what hre_fe drives.
// - The FIFO words have no reset and start alike in both copies, any value.
module async_fifo_check (
  input  logic        clk_adc,
  input  logic        clk_core,
  input  logic        en_fe,
  input  logic        rst_adc_n,
  input  logic        rst_core_n,
  input  logic        adc_valid,
  input  logic [71:0] adc_data,
  input  logic        enable,
  input  logic        read,
  input  logic        flush
);

  // Formal step
  (* gclk *) logic step;
  logic first = 1'b1;

  always_ff @(posedge step) begin
    first <= 1'b0;
  end

  // Resets and the gated front-end clock
  logic adc_rst_n;
  logic core_rst_n;
  logic clk_fe;

  hre_reset_sync u_rs_adc (
    .clk       (clk_adc),
    .rst_in_n  (rst_adc_n),
    .scan_mode (1'b0),
    .rst_out_n (adc_rst_n)
  );

  hre_reset_sync u_rs_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  hre_clock_gate u_cg_fe (
    .clk     (clk_core),
    .enable  (en_fe),
    .scan_en (1'b0),
    .clk_out (clk_fe)
  );

  // Both copies
  logic        writer_on;
  logic        writer_ready;
  logic [3:0]  fill;
  logic        overflow;
  logic [72:0] rdata;
  logic        mutant_writer_on;
  logic        mutant_writer_ready;
  logic [3:0]  mutant_fill;
  logic        mutant_overflow;
  logic [72:0] mutant_rdata;

  hre_async_fifo u_fifo (
    .clk_adc      (clk_adc),
    .adc_rst_n    (adc_rst_n),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .clk          (clk_fe),
    .core_rst_n   (core_rst_n),
    .enable       (enable),
    .read         (read),
    .flush        (flush),
    .writer_on    (writer_on),
    .writer_ready (writer_ready),
    .fill         (fill),
    .overflow     (overflow),
    .rdata        (rdata)
  );

  hre_async_fifo_mutant u_fifo_mutant (
    .clk_adc      (clk_adc),
    .adc_rst_n    (adc_rst_n),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .clk          (clk_fe),
    .core_rst_n   (core_rst_n),
    .enable       (enable),
    .read         (read),
    .flush        (flush),
    .writer_on    (mutant_writer_on),
    .writer_ready (mutant_writer_ready),
    .fill         (mutant_fill),
    .overflow     (mutant_overflow),
    .rdata        (mutant_rdata)
  );

  // Start
  always_comb begin
    if (first) begin
      assume (!rst_adc_n);
      assume (!rst_core_n);
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_alike
    always_comb begin
      if (first) begin
        assume (u_fifo_mutant.word_q[entry] == u_fifo.word_q[entry]);
      end
    end
  end

  // Every output in every step
  always_comb begin
    assert (mutant_writer_on == writer_on);
    assert (mutant_writer_ready == writer_ready);
    assert (mutant_fill == fill);
    assert (mutant_overflow == overflow);
    assert (mutant_rdata == rdata);
  end

endmodule
