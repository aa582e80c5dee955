route-2: fanout of the branch ends and scan clock arrival in shift
===================================================================

route-1 failed sign-off on two clock items. Both were fixed in the tree stage, and route-2 passed every group of the
layout part of sign-off.

Fanout at the branch ends
-------------------------

The tree builder grouped the leaves in eights, but hung all first-level buffers of a region on the branch's last
buffer, 11 of them for the ungated branch and 9 for ``h5_upd``. The kit's limit of 8 binds clock nets too. Setting
``set_max_fanout 8`` on the design before the tree is built made the builder keep the limit at every level, and the
latest clock pin came in earlier as well (2.601 ns against 2.718 ns, both estimated on the placement).

Scan clock in shift
-------------------

In shift every port register must lie within 1.2 ns (3% of the 40 ns scan_clk period, with RAMs) of the mean scan_clk
arrival at all registers. The clk_core trees set that mean at about 2.8 ns. The ADC and ring trees are shallow, and
scan_clk reaches the ring's mux from the south edge, so the ring's registers saw it at 1.45 ns and the ADC FIFO's at
1.65 ns::

  fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2986 ns (at most 1.2), u_ring.u_node.byte_data[7]$_DFF_PP0_/CLK at 1.451, mean 2.75

The tree stage now puts ``sg13g2_buf_2`` cells on the scan_clk input (A1) of the ADC and ring clock muxes until each
tree's mean arrival in shift is within 0.3 ns of the core trees'. It took 10 cells for the ADC tree and 9 for the ring
tree. Func does not pass them, so the functional latencies of clk_adc and clk_ring stay as they were. Delaying the
whole ADC tree instead would have cut into the hold budget of the ADC inputs, which are timed at the clk_adc pin.

Result
------

=========================================  ============  ============
Item (sign-off, after the ECO stage)        route-1       route-2
=========================================  ============  ============
setup slack, worst of all scenes (ns)       +0.350        +0.412
hold slack, worst of all scenes (ns)        +0.122        +0.122
fanout over 8 on clock nets                 2 pins        0
port skew in shift, slow (ns)               1.299         0.426
clk_core insertion by the clock report      2.673         2.593
clk_core skew by the clock report           0.430         0.448
=========================================  ============  ============

Sign-off's own figure ``clock_skew_ns`` read 0.612 ns on route-2. It is not a judged item and does not take the
shared-path credit of the specification's definition, so the clock report stands for the skew target.
