// Harness that logs the hub gates' clock edges around the top-level testbench
`timescale 1ns/1ps
module hre_gate_check;

  hre_tb bench ();

  // Gated clocks at the GCLK pins, in the order fe, h3, h5, out, h3_upd, h5_upd
  wire [5:0] gated;
`ifdef GATE_NETLIST
  assign gated = {bench.dut.\u_cg_h5_upd.u_icg .GCLK, bench.dut.\u_cg_h3_upd.u_icg .GCLK,
                  bench.dut.\u_cg_out.u_icg .GCLK, bench.dut.\u_cg_h5.u_icg .GCLK,
                  bench.dut.\u_cg_h3.u_icg .GCLK, bench.dut.\u_cg_fe.u_icg .GCLK};
`else
  assign gated = {bench.dut.u_cg_h5_upd.u_icg.GCLK, bench.dut.u_cg_h3_upd.u_icg.GCLK,
                  bench.dut.u_cg_out.u_icg.GCLK, bench.dut.u_cg_h5.u_icg.GCLK,
                  bench.dut.u_cg_h3.u_icg.GCLK, bench.dut.u_cg_fe.u_icg.GCLK};
`endif

  int log_file = 0;
  string log_name = "gate_check.log";

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    void'($value$plusargs("gate_log=%s", log_name));
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $display("gate_check: FAIL %s can't be written", log_name);
      $finish;
    end
    #1;
    $fwrite(log_file, "H %s %0d %0d\n", bench.test_name, bench.core_ps, bench.ring_ps);
  end

  // Rising edges of each gated clock since the last falling edge of clk_core
  int passed_fe = 0;
  int passed_h3 = 0;
  int passed_h5 = 0;
  int passed_out = 0;
  int passed_h3_upd = 0;
  int passed_h5_upd = 0;

  always @(posedge gated[0]) passed_fe++;
  always @(posedge gated[1]) passed_h3++;
  always @(posedge gated[2]) passed_h5++;
  always @(posedge gated[3]) passed_out++;
  always @(posedge gated[4]) passed_h3_upd++;
  always @(posedge gated[5]) passed_h5_upd++;

  // One line per clk_core edge, written half a period later, when the gates have passed it
  // or not and dem_valid shows what that edge raised. rst_ring_n rides along at core
  // resolution, to order the ring's release against the core's.
  longint core_edge_ps = -1;
  logic core_edge_reset = 1'b0;
  logic core_edge_ring_reset = 1'b0;

  always @(posedge bench.clk_core) begin
    core_edge_ps = now_ps();
    core_edge_reset = bench.rst_core_n;
    core_edge_ring_reset = bench.rst_ring_n;
  end

  always @(negedge bench.clk_core) begin
    if (log_file != 0 && core_edge_ps >= 0)
      $fwrite(log_file, "E %0d %b %b %0d %0d %0d %0d %0d %0d %b\n", core_edge_ps, core_edge_reset,
              bench.dem_valid, passed_fe, passed_h3, passed_h5, passed_out, passed_h3_upd,
              passed_h5_upd, core_edge_ring_reset);
    passed_fe = 0;
    passed_h3 = 0;
    passed_h5 = 0;
    passed_out = 0;
    passed_h3_upd = 0;
    passed_h5_upd = 0;
  end

  // Ring bytes as the node samples them, and clk_adc edges. Each clock's lines carry its reset as
  // sampled at the edge, because an event control on the testbench's reset variables missed some
  // releases in Verilator.
  always @(posedge bench.clk_ring)
    if (log_file != 0)
      $fwrite(log_file, "R %0d %b %b %02h\n", now_ps(), bench.rst_ring_n, bench.ring_in_valid,
              bench.ring_in_data);

  always @(posedge bench.clk_adc)
    if (log_file != 0) $fwrite(log_file, "A %0d %b\n", now_ps(), bench.rst_adc_n);

  final
    if (log_file != 0) begin
      $fwrite(log_file, "F %0d\n", now_ps());
      $fclose(log_file);
    end

endmodule
