route-9: regions aligned once behind their trees
================================================

route-8 failed the clock report with 2.721 ns of insertion delay. The tree stage padded every branch until its last
buffer saw the clock when that of the latest branch did, then built the region trees and padded every region again
until the middle of its arrivals met the latest region's. In route-8 the output unit's branch was the latest
(1.693 ns), so the H5 update branch took four pads, 0.53 ns between its gate and its first branch buffer. Its own
tree of 509 sinks then came out latest of all::

  1.019 ^ u_cg_h5_upd.u_icg/GCLK (sg13g2_slgcp_1)
  1.551 ^ clk_h5_upd_pad_0/X (sg13g2_buf_4)
  2.215 ^ clk_h5_upd_branch_4/X (sg13g2_buf_16)
  2.721 ^ u_h5.u_lms.leak_ie[24]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

The two padding steps put the latest branch and the deepest tree on one path. The tree stage now leaves the branches
unpadded and aligns the regions once, behind their trees, so that a short branch can carry a deep tree and a long
branch a shallow one. route-9 is route-8's netlist and floorplan with that change. The same register now sees the
clock at 2.489 ns behind two pads, and the latest sink is a read register of the H3 LMS at 2.574 ns.

=====================================================  ===============  ===============
Figure                                                 route-8          route-9
=====================================================  ===============  ===============
clk_core insertion by the clock report (ns)            2.721            2.574
clk_core skew by the clock report (ns)                 0.389            0.405
mean late arrival at the clock pins (ns)               2.626            2.467
pads on the branches, all regions                      29               18
worst setup and hold at the ECO stage (ns)             0.193, 0.117     0.328, 0.118
cell area, without fill and RAMs (um2)                 813,976          816,571
=====================================================  ===============  ===============

The skew rose by 16 ps, and the paths of ``u_out`` moved by less than 0.1 ns. Sign-off was not run on route-9,
whose netlist the RTL's ADC-gap change had replaced by then (see route-10), so its setup and hold figures are the
ECO stage's own.
