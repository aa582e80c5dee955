route-10: the ADC-gap netlist
=============================

The RTL change that keeps the latency across ADC gaps added twelve flops in the front end, the sequencer and the
output unit. Every stage was rebuilt from synthesis with route-9's flow: the fixed outline, the output registers
by their pins and the regions aligned once behind their trees. The netlist has 43,761 cells (43,857 before) with
5,700 flops (5,688), and 718,178 um2 of standard cells with the scan flops (718,256). The placed design reads
50.23% over the L, as route-5 did, and the layout closed on its first run.

The layout part of sign-off passed every group it ran::

  PASS  placement    3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  macros       11 of 11 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  figures: die_area_um2=4.2578e+06 core_area_um2=4.1912e+06 cell_area_um2=8.0674e+05 wire_length_um=2.6503e+06
  period_ns=7.518 setup_slack_ns=0.66345 hold_slack_ns=0.11654

The clock report on the ECO layout::

  Clock pins: 4831, of which RAM pins: 17
  Mean late arrival: 2.468 ns
  Insertion delay: 2.539 ns at u_fe.g_dc\[3\].u_dc.step_q\[25\]$_DFFE_PP0P_/CLK (limit 2.700)
  Skew: 0.407 ns, u_fe.g_dc\[3\].u_dc.step_q\[25\]$_DFFE_PP0P_/CLK late against u_h5.u_ram_ie.u_mem/A_CLK early (limit 0.600)
  PASS

The worst setup path in sign-off runs from ``scan_in[3]``, which keeps the demodulator's budget in func, to a FIFO
word flop (0.663 ns), and the next ones from the H5 RAMs' read data to their read registers (0.742 ns). The worst
hold path is a scan link between two monitor flops at the fast corner (0.117 ns), the same in both modes. Global
routing left 542 gcell edges over their adjusted capacity, all with free tracks, as in route-5.

Result
------

=====================================================  ===============  ===============
Figure                                                 route-5          route-10
=====================================================  ===============  ===============
setup slack, worst of all scenes, sign-off (ns)        +0.580           +0.663
hold slack, worst of all scenes, sign-off (ns)         +0.087           +0.117
port skew, sign-off (ns)                               0.432            0.397
clk_core insertion by the clock report (ns)            2.601            2.539
clk_core skew by the clock report (ns)                 0.452            0.407
router markers, antenna violations                     0, 0             0, 0
utilization over the L, placed and routed              50.23%, 52.07%   50.23%, 51.74%
cell area, without fill and RAMs (um2)                 816,983          806,740
wire length, sign-off (mm)                             2,728.7          2,650.3
``dem_`` setup, slow, and hold, fast (ns)              1.449, 0.230     2.578, 0.191
delay-line read, RAM to read register, slow (ns)       1.012            1.189
error sign to the LMS units, setup and hold (ns)       5.670, 0.187     4.968, 0.191
=====================================================  ===============  ===============

The last three rows come from the ECO stage's own extraction, as in route-6.

F1, corrected. This record first read sign-off's ``clock_latency_ns`` of 2.757 ns as clk_core's insertion delay,
over the 2.7 ns target, and put the difference down to "no credit for the shared path", which has no meaning for an
insertion delay. The figure is not clk_core's. In the report.json of the clean-checkout sign-off
(``build/signoff/hre/report.json``) it equals ``clock_arrival_scan_clk_shift_slow_1p08V_125C_ns``, the mean arrival
of scan_clk in shift at the slow corner, the largest of the mean arrivals that the report lists::

  clock_latency_ns                                  2.7574680988086895
  clock_arrival_scan_clk_shift_slow_1p08V_125C_ns   2.7574680988086895
  clock_arrival_clk_core_func_slow_1p08V_125C_ns    2.3592583427503118
  port_skew/func/slow_1p08V_125C/clk_core  ... u_fe.g_dc[5].u_dc.step_q[2]$_DFFE_PP0P_/CLK at 2.409, mean 2.359

The 2.791 ns quoted for route-5 is the same scan_clk figure of that sign-off (with clk_core's mean at 2.369 ns).

=============================================================  ===============
clk_core at the slow corner                                    route-10 (ns)
=============================================================  ===============
mean arrival, sign-off (no derate)                             2.359
mean late arrival, clock report                                2.468
insertion delay, latest late arrival with OCV, clock report    2.539
target                                                         2.7
=============================================================  ===============

Sign-off does not judge either figure. The clk_core insertion and skew targets stay judged by the clock report, which
uses the specification's definitions: 2.539 ns against 2.7 ns and 0.407 ns against 0.6 ns. Sign-off's
``clock_skew_ns`` reads 0.522 ns (0.620 ns in route-5). The report gives no definition for it and we did not trace
it, so it is quoted here and not used.

The CI flow passed on this build: placement, equivalence of the placed netlist with the RTL (10 s), the
early sign-off, and the floorplan check on the placed design and on its broken copy. Not checked in this run: DRC
and LVS of the GDS, power and IR drop, the function and logic groups of sign-off, the views and the hand-off, and
the project's own checks (scan shift, four-state simulation, idle power, TopMetal2 spacing).
