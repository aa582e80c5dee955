route-11 and route-12: the release 2.0 netlist, without and with spare cells
============================================================================

Release 2.0 synthesizes the RTL of release 1.1, with its output rule now in ``rtl/``, and lays it out through the
whole flow. Synthesis gives 43,959 cells by sign-off's count, with 5,708 flops, and the scan swap and the stitching
put every one of them on the eight chains (713 and 714 flops). The ring chain now ends on the last stage of the
ring's reset synchronizer instead of a ring address flop, so the static crossing to ``scan_out`` in functional
mode names that flop (found by sign-off's crossing check on the placed netlist, before any routing).

route-11 laid the netlist out without spare cells, the placed database standing in for the spare stage's, to see
where the new netlist closes. route-12 is the flow as committed, with the spare stage between placement and the
clock tree: 72 groups, 1,348 cells with their ties, 16,143 um2, worst register-to-group distance 144.9 um.

Both runs reached the ECO stage with no router violations. route-11 went through every sign-off group but the
testbench's (lock, design, bench, coverage, mutants) in a scratch configuration that read its layout, and passed all
of them but goals, which had no throughput figure without the testbench. route-12's whole sign-off is run full-8
(run record release-4). The worst setup
path of route-11 is the H3 RAM read into ``u_h3.u_lms.read_qo[22]`` (0.308 ns), that of route-12 the H5 clear
data from ``u_h5.wr_zero`` into ``u_h5.u_ram_ie`` (0.312 ns), where 1.0 had 0.663 ns from ``scan_in[3]`` with the
RAM reads at 0.742 ns. The worst hold path is at the fast corner in both (0.127 ns).

The spares made the flow's own estimates look worse than sign-off found them. After the clock stage route-12 read
-0.004 ns on the ``wr_zero`` path, whose net the repairs had strung through 14 ``buf_1`` rebuffers and 8 hold
buffers, against +0.594 ns in route-11, and +0.020 ns after the ECO stage against +0.273 ns. Sign-off's
extraction put both at about 0.31 ns. The clock stage built the same trunk: the seven branches ended within 25 ps
of route-11's, while the region trees came out 10 to 70 ps later, as their buffers were legalized around the
locked spares::

  cts: fe     branch of  2 buffers, last buffer at 1.318 ns      (route-11: 1.341)
  cts: h5_upd branch of  5 buffers, last buffer at 1.682 ns      (route-11: 1.707)
  cts: h3     1261 sinks,  3 pads, late arrivals 2.387 to 2.478 ns  (route-11: 2.380 to 2.448)
  cts: h5     1261 sinks,  2 pads, late arrivals 2.289 to 2.473 ns  (route-11: 2.272 to 2.428)

The clock report on route-12's ECO layout::

  Clock pins: 4839, of which RAM pins: 17
  Mean late arrival: 2.370 ns
  Insertion delay: 2.451 ns at u_h3.u_fir.take_io\[8\]$_DFF_P_/CLK (limit 2.700)
  Skew: 0.398 ns, u_h3.u_fir.take_io\[8\]$_DFF_P_/CLK late against u_h5.u_ram_ie.u_mem/A_CLK early (limit 0.600)
  PASS

Result
------

=====================================================  ===============  ===============
Figure                                                 route-11         route-12
=====================================================  ===============  ===============
spare cells, area with ties (um2)                      --               1,348, 16,143
setup slack, worst of all scenes, sign-off (ns)        +0.308           +0.312
hold slack, worst of all scenes, sign-off (ns)         +0.127           +0.127
flow's setup estimate after the clock stage (ns)       +0.594           -0.004
flow's setup estimate after the ECO stage (ns)         +0.273           +0.020
clk_core insertion, skew by the clock report (ns)      --               2.451, 0.398
router markers, antenna violations                     0, 0             0, 0
DRC of the GDS                                         0                0
cell area, without fill and RAMs (um2)                 818,130          829,950
wire length, sign-off (mm)                             2,669.3          2,678.7
power, sign-off workload (mW)                          103.11           102.46
=====================================================  ===============  ===============

route-11's clock report was not run. The ``wr_zero`` rebuffer chain stays in route-12: sign-off passes it with
0.31 ns, and we left it rather than tune a netlist whose timing is met.
