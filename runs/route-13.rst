route-13 and route-14: the 3.0 layout at 150 MHz
================================================

Both runs lay out the 2.1 RTL from synthesis at 6.666 ns with the placement fixes of run record trial-1: read
registers held at their RAM pins, the H5 clear flag mid-block with its own tree, and chains that start on a clk_core
flop beside their ``scan_in`` pins. They differ in the clock stage and in which read registers are held. Each took
about 2 to 6 minutes from synthesis to the ECO stage at 4 or 8 threads.

RAM clocks (route-13)
---------------------

The plan's review (S2) asks that no RAM be clocked later than its read registers. The clock report now lists each
RAM against its registers, and on the tree as built every RAM sat within 0.05 ns of its first read register, some
behind it. The 2.0 layout read the same way (-0.018 to +0.054 ns). The clock stage was given a step after the region
trees are aligned: a RAM with less lead than a floor moves to a buffer of its own higher up its tree.

The first try, with the buffer on the first net above the RAM's leaf, gave almost nothing, since a ``buf_8`` there
lands where the leaf buffer did. Walking up a level at a time until the estimate showed the lead, and padding back
a RAM that landed too early, gave 0.06 to 0.13 ns by the placement estimate. The clock report then failed on a
clock buffer that drove nothing: a leaf buffer whose only loads were the RAM's two clock pins was left behind, and
one level up its parent in turn. The stage now removes such buffers from the leaves up, and the report fails on any
that is left. With a window of 0.05 to 0.15 ns, the routed leads came out 0.05 to 0.06 ns below the estimate, two
RAMs 0.003 and 0.004 ns behind their registers, and the window was raised to 0.08 to 0.16 ns.

route-13 then gave, from the clock report on the routed layout and sign-off's whole run at 150 MHz (full-13)::

  Insertion delay: 2.605 ns at u_h5.u_fir.keep_ie\[12\]$_DFF_P_/CLK (limit 2.700)
  Skew: 0.559 ns, u_h5.u_fir.keep_ie\[12\]$_DFF_P_/CLK late against u_h3.u_ram_ie.u_mem/A_CLK early (limit 0.600)
  PASS  slack        36 of 36 items passed
  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  SIGNOFF FAIL hre_150 (not signed off): 28 passed; failed: mutants

Setup at 150 MHz was +0.513 ns at the slow corner and hold +0.122 ns at the fast corner, so the layout closed at
6.666 ns with the 2.1 pipeline (run record trial-1). The mutant bar is the testbench's at 6.666 ns, not the
layout's (run record release-7).

Review findings (route-14)
--------------------------

The review of the speed grade (F1, F2 in the design review) found that the delay line's read registers were not
held, though its read has the least room of the nine RAMs, and that a RAM that already leads by more than the window
was left as it was. The placement stage now holds the delay line's 25 read registers at its ``A_DOUT`` pins as well
(281 in all, worst 35.1 um from its pin, 31 buffers removed), the floorplan check fails beyond 40 um, and the clock
stage pads back a RAM that leads by more than 0.16 ns. The clock report fails a lead over 0.2 ns. Holding the delay
line's registers also changed the output region's tree, and the clock figures improved:

====================================  ===================  ===================
Figure                                route-13             route-14
====================================  ===================  ===================
read registers held                   256                  281
RAM leads, routed (ns)                0.037 to 0.125       0.062 to 0.143
clk_core insertion (ns)               2.605                2.501
clk_core skew (ns)                    0.559                0.430
flow's last setup, 150 MHz (ns)       +0.282               +0.530
slow model minimum period (ns)        --                   6.136
====================================  ===================  ===================

The sign-off figures of route-14 at both grades are in run record release-7.

Not checked
-----------

route-13's hand-off was built only in a scratch folder, so its model figures are not given. The lead window was
tuned on one placement; the estimate-to-routed offset of about -0.05 ns is what these two layouts showed.
