eco2-1: ECO 2 in metal on the routed 2.0 layout
===============================================

Release 2.1 adds STATUS.clipped and REVISION ("Hairstreak-HRE specification", Release 2.1) as a change in metal on
``build/hre/7_eco.odb``, the routed 2.0 database. The 2.0 sources, constraints and flow are unchanged, the patches in
``eco/`` are applied to a copy in ``build/eco2/src``, and ``flow/hre/eco2.tcl`` wires the cells that
``eco/eco2_cells.tcl`` lists from spares into ``build/eco2/8_eco2.odb``. Each run below took the 2.0 database as it
is, and each took under three minutes at 4 threads.

Testbench on the 2.0 RTL
------------------------

The patched testbench fails all twelve runs on the 2.0 RTL, in Verilator and in the four-state simulator, with the
same first lines. Every run reads REVISION first::

  BENCH FAIL <run> at ~500 ns: ring_out byte 2 of  read to 0a (hop 0 served 0): 00, expected 01
  BENCH FAIL <run> at ~650 ns: first read after power-up: register 0a reads 00000000, expected 00000001
  BENCH FAIL ring at 7410.788 ns: revision: register 0a reads 00000000, expected 00000001
  BENCH FAIL resets at 1884121.011 ns: in rst_core_n: register 0a reads 00000000, expected 00000001
  BENCH FAIL scan at 17802.775 ns: ring_out byte 2 of write to 0a (hop 0 served 0): 00, expected 01

The saturation_delay run fails 30 checks of the flag, for example::

  BENCH FAIL saturation_delay at 69659.158 ns: after saturated outputs: STATUS reads 0e, expected 20 under mask 20
  BENCH FAIL saturation_delay at 95559.158 ns: one output clipped in I alone, at -8192: STATUS reads 06, expected 26
    under mask 3f
  BENCH FAIL saturation_delay at 126509.158 ns: clear -1 clk_core edges after the edge of a clipped output: STATUS
    reads 06, expected 20 under mask 20
  BENCH FAIL saturation_delay at 140409.158 ns: while every output clips: STATUS reads 06, expected 20 under mask 20

On the patched RTL all twelve pass, in Verilator in 25.4 s together (20.2 s for the 2.0 testbench on 2.0) and in
the four-state simulator, and so did 360 runs on seeds 100 to 129 and 120 more of saturation_delay. Seven broken
copies of the patched RTL each failed saturation_delay: a clear that beats the clip, a clip from undelivered words,
a clear only while running, a clear only when CTRL changes, a flag set a cycle late, and a broken saturation bound
in I and in Q.

First arrangement
-----------------

The first list placed each cell at the mean of the cells it joins and took the nearest spare there. One gate then
sat between the combiner on the south edge and the sequencer 1 mm north, and hung a branch of that length on the
2.0 net ``_04579_`` ("delivered and Q above 8191"), whose ``nor2b_1`` driver had six loads already::

       7    0.169    2.149    1.788    7.432 ^ _42813_/Y (sg13g2_nor2b_1)
       1    0.004    0.355    0.335    7.767 v spare_h3_12_a21oi_0/Y (sg13g2_a21oi_1)

The router also moved four nets that the change did not touch, in its second pass, to clear 15 violations of its
first: ``_01550_``, ``_20906_``, ``net4836`` and ``spare_h3_20_tiehi_0_net`` lost and gained a few segments each, so
the DEF differed from 2.0 in 51 nets for a change that touched 47. Marking every other net dont_touch changed
nothing.

Fix: each input is taken by a gate next to its driver, and a spare buffer drives the one long wire. Every net that
the change does not touch is held while the router runs: its wire is set aside, its shapes stand in as special wire,
and the wire goes back after the route. With that, the DEF differs from 2.0 in the touched nets alone.

Held nets and blocked pins
--------------------------

With the other nets held, the spare flop nearest the sequencer (``spare_seq_03_flop_1``) could not be reached: its
data input lies under a held clk_core leaf wire, and two violations stayed through every pass of the router::

  violation type: Metal Spacing   srcs: net:u_seq.u_h3_control.update_enable net:eco2_clipped_next   on Metal1
  violation type: Short   srcs: net:clknet_leaf_3_clk_core_root net:eco2_clipped_next   on Metal2

The next flop of the same group routed clean. With the second buffer below, a gate and a buffer of group out_03 were
blocked the same way. These three spares are listed in ``eco/eco2_cells.tcl`` to be passed over, and the stage names
the spares next to any violation that a route leaves.

Layers
------

One run kept the new wire on Metal1 to Metal4, so that the Metal5 and Via4 masks could stay. The touched nets of
2.0 that ran on Metal5 were still routed anew below it (Metal5 lost 1,293 um of wire), so Metal5 changed anyway,
and the stage's setup estimate fell from +0.020 to -0.016 ns. The change therefore routes on Metal1 to Metal5, as
2.0 does, and sign-off's frozen check holds only the layers from TopVia1 up.

Long wire
---------

The layout with one buffer halfway passed every physical check of sign-off, but its nor2 drove half of the 1 mm
wire with a 2.06 ns edge, 82% of the kit's 2.507 ns limit, and the path into ``clipped`` had 0.44 ns in the
stage's estimate. A second spare buffer next to the nor2 takes the first half::

  before  1  0.161  2.059  1.958  7.548 ^ spare_out_03_nor2_1/Y (sg13g2_nor2_1)
  after   1  0.041  0.625  0.804  6.354 ^ spare_out_03_nor2_0/Y (sg13g2_nor2_1)
          1  0.151  0.485  0.637  6.991 ^ spare_out_06_buf2_0/X (sg13g2_buf_2)

The path's slack became 1.43 ns in the estimate, and the change takes 17 spares and routes 53 nets.

Sign-off
--------

The whole sign-off of ``signoff/hre_eco2.toml`` gave SIGNOFF PASS on both layouts: run full-10 on the layout with
one buffer (16 spares, 51 nets, 23.7 minutes at 8 jobs) and run full-11 on the final one (17 spares, 53 nets),
which recorded its figures in ``runs/signoff.csv``. Full-11 passed 30 checks, with rebuilt, levels, faults and
record not applicable::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       10 of 10 items passed
  PASS  goals        8 of 8 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS hre_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence check proved the changed netlist equal to the resynthesized patched RTL, with ``scan_en`` and
``scan_mode`` at 0. The frozen check found no cell added, removed, moved or resized, the ports, pins, pin order,
outline, placement and base layers as in 2.0, and TopVia1 to TopMetal2 unchanged; it counts 53 nets routed again,
the goal's ceiling. On the patched sources the testbench caught 26 of 30 mutants (bar 26) and 18 of 20 control
mutants, with lines at 99.50% and branches at 98.55%. Mutant 16, a survivor of 1.1 and 2.0, is caught now: with
its history bit left set, an idle slot sets the flag after a clear in idle. Survivors 5, 14, 18 and 27 are drawn
again and survive, for the causes in the run record eco1-3 and ``signoff/pending`` of 2.0.

The project's own checks passed on the final layout: clock report (insertion 2.451 ns, skew 0.398 ns, the new
register at 2.330 ns on ``clknet_leaf_2_clk_core_root``), idle power 5.9% at slow and 6.0% at typical, scan shift
through all eight chains (5,709 flops, 713 to 714), the four-state runs of the patched RTL and of the netlist,
TopMetal2 spacing, and the floorplan, scan and spare check with the spares in use, which reports the spares left::

  info  region seq: 11 spares in use, 2 kinds left below their count: o21ai 14 of 15, a21oi 4 of 5
  info  spares left: 167 of 5709 registers have no whole group within 150 um, the others one within 149.6 um

``make eco2-handoff`` wrote the 2.1 views and checked each against the layout. The LEF equals 2.0's, each model
lies within 2.5 ps of the block, and the mask comparison names only metal and via layers::

  gds_layers: PASS 34 layers of 7_eco.gds and 8_eco2.gds compared in 64 s, 9 differ, metal and via only: Metal1.drawing,
    Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing,
    Metal5.drawing
  gds_layers: FAIL 34 layers of 7_eco.gds and hre_base_broken.gds compared in 77 s, 1 differ, base layers among them:
    GatPoly.drawing (5/0)

2.0 against 2.1
---------------

===================================  ===========================  ===========================  =====================
Figure                               2.0 (full-8)                 2.1 (full-11)                Source
===================================  ===========================  ===========================  =====================
setup, slow, with OCV                +0.312 ns                    +0.312 ns                    slack
hold, fast                           +0.127 ns                    +0.127 ns                    slack
clk_core insertion delay             2.451 ns                     2.451 ns                     clock report
clk_core skew                        0.398 ns                     0.398 ns                     clock report
idle power, slow                     5.8%                         5.9%                         idle-power script
power, workload                      102.46 mW                    102.58 mW                    power
IR drop, slow                        0.162%                       0.162% (1.753 mV)            ir
DRC, LVS, antennas, routing          clean                        clean                        drc, lvs, antenna
spares in use                        0                            17: out 4 (nand2, inv,       spare list
                                                                  nor2, buf2), h3 2 (o21ai,
                                                                  buf2), seq 11 (flop, 2 inv,
                                                                  4 nand2, 2 nor2, o21ai,
                                                                  a21oi)
cells added, removed, moved,         --                           0, 0, 0, 0                   frozen
resized
nets routed again                    --                           53 (at most 53)              frozen, goals
chains                               713 to 714, 5,708 flops      713 to 714, 5,709 flops      scan-shift script
mask layers changed                  --                           Metal1 to Metal5,            mask comparison
                                                                  Via1 to Via4
mutants caught                       25 of 30                     26 of 30                     mutants
===================================  ===========================  ===========================  =====================

Not checked
-----------

The firmware procedure of the interface (read CTRL, write it back, read STATUS 11 clk_ring periods later) is stated
in text alone: the testbench clears with the values it wrote. A read at 10 periods after the clearing write was not
tried, so the margin of the 11-period figure between 9 (seen to fail) and 11 is not known. The blocked spares were
found by the router's checks alone, not by a separate pin-access analysis, so others may be blocked too. DRC ran
without the density rules, and fill over the block belongs to the top level.
