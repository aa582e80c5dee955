eco1-1 and eco1-2: the output rule of release 1.1 as an ECO on the 1.0 layout
=============================================================================

Release 1.1 adds the stream age to ``u_out`` ("Hairstreak-HRE specification", Current stream), so that held
entries, repeats after a raised D and the zero fill after a core reset give no output. The 1.0 sources, constraints
and flow are unchanged. ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy, the patched RTL is
synthesized (43,959 cells, 5,708 flops), and ``flow/hre/eco1.tcl`` copies the cones of the 8 new registers and of
``u_out.sample_q[0]`` from that netlist into ``build/hre/7_eco.odb`` and writes ``build/eco1/8_eco1.odb``. The stage
takes 16 seconds on 8 threads and its DEF is the same, byte for byte, at 4 and at 8 threads.

Testbench on the 1.0 RTL
------------------------

The patched testbench fails on the 1.0 RTL in eleven of its twelve runs. The scan run has no ADC traffic. Every run
first stops at the zero fill after the power-up reset::

  BENCH FAIL core_reset at 6570.733 ns: first pulse after the start with D = 8 is (0,0), not the word of entry 95
  BENCH FAIL core_reset at 6570.733 ns: output 0 (slot of entry 103, word) seen (0,0) expected (0,0): no output
    expected, the stream is 0 slots old, band 0 D 8 ...

A scratch copy of the testbench that prints every failure shows each case of the change request failing its own
check on the 1.0 RTL::

  held entries, stop       idle_cycles at 16494.493 ns: first pulse after the start with D = 8 is (-988,-2896),
                           not the word of entry 260
  held entries, rst_adc_n  adc_reset at 56009.101 ns: the first word after rst_adc_n is entry 915, not 925
  held entries, underflow  adc_reset at 63151.201 ns: the first word after the underflow is entry 1001, not 1011
  repeats, D raised        saturation_delay at 35176.723 ns: slot 578 with D = 200 carries entry 378, which came
                           out before or was skipped (last entry out 569)
  repeats, D raised idle   idle_cycles at 76397.917 ns: slot 1264 with D = 200 carries entry 1064, which came out
                           before or was skipped (last entry out 1186)
  zeros, rst_core_n        core_reset at 21666.877 ns: first pulse after the start carries entry 204, which the
                           stream before read in its slot (last slot 306)

On the 1.1 RTL all twelve runs pass in Verilator (13.6 s in all, against 6.8 s for the 1.0 testbench on 1.0; the
resets run grew from 1.8 to 7.8 s because each start is searched over the D values that a hypothesis holds) and in
the four-state simulator. A copy of the 1.1 RTL that loads ``dem_i`` and ``dem_q`` in silent slots failed nine
runs, and one that reads a lowered D's entry a slot late failed saturation_delay.

eco1-1: fanout
--------------

The first version copied the cones and hung the new flops on the nearest clock leaf with fewer than 8 sinks. Those
leaves were 455 to 587 um away, because the leaves around ``sample_q[0]`` already drive 8 flops each, and the long
leaf wire put a 1.19 ns hold miss on a lockup latch of the same leaf. We then gave the new flops their own leaf
buffer, a copy of ``sample_q[0]``'s ``sg13g2_buf_8`` on the same parent net (2 sinks before), placed among them
(8 to 42 um away). That layout (80 cells added, 2 removed, 0 moved, 114 nets routed again by sign-off's count)
met timing and passed DRC, LVS and the equivalence check, but sign-off's electrical group failed on fanout::

  fail fanout/func/slow_1p08V_125C: 2 pins over; worst rebuffer6011/X 16 (at most 8),
    u_seq.slot_cycle[0]$_DFF_PP1_/Q 11 (at most 8)

The new flops had taken the reset net of ``sample_q[0]``, a leaf of the reset tree with 8 loads, and three cone
gates had joined ``slot_cycle[0]``, whose flop drove 8 loads already.

eco1-2: closed
--------------

The stage now moves the ECO's loads off any net that they take over 8: to the nearest net of the same signal's
buffer tree with room, else to a new ``sg13g2_buf_2`` on the nearest net with room for one more load. The 8 resets
moved to a buffer on ``net5960``, a neighbour in the reset tree. ``slot_cycle[0]`` has no buffer tree and its 8
loads are all used, so a new buffer there takes the three new loads and the nearest old gate input
(``_75881_/A2``). The stage reports::

  eco1: new leaf buffer clkbuf_eco1_0_clknet_leaf_14_clk_out_root (sg13g2_buf_8) on clknet_5_6__f_clk_out_root
  eco1: 4 loads of _00088_ moved to new buffer eco1_fanout_0, _75881_/A2 among them
  eco1: 8 loads of net6011 moved to new buffer eco1_fanout_1 on net5960
  eco1: 82 cells added, 2 removed, 100 nets routed again

No repair was needed: the flow's own timing read +0.453 ns setup and +0.121 ns hold before and after the change.
The whole sign-off of this layout (full-5, ``signoff run signoff/hre_eco1.toml -j 14 --record``, 23 minutes)
passed 29 checks and recorded its figures in ``runs/signoff.csv``. The mutant bar stays open::

  PASS  frozen       11 of 11 items passed
        note: placement: frozen.except allows 2 changes
        note: clock_tree: frozen.except allows 9 changes
  PASS  equiv        6 of 6 items passed
  PASS  goals        6 of 6 items passed
  PASS  drc          3 of 3 items passed, 1389 s
  PASS  lvs          11 of 11 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  SIGNOFF OPEN hre_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The equivalence check proves the ECO netlist equal to the synthesized patched RTL, register by register. The
frozen table holds ports, pins, pin order, outline, placement, the clock tree (the 8 new flops and their leaf
buffer excepted) and every shape on TopMetal1, TopMetal2 and their vias. The router changed 122 nets, 22 more than
the stage destroyed, where it moved neighbours aside.

The project's own checks ran on the same layout (``make eco1-checks``, ``make eco1-clock-report``) and passed::

  Insertion delay: 2.539 ns at u_fe.g_dc\[3\].u_dc.step_q\[25\]$_DFFE_PP0P_/CLK (limit 2.700)
  Skew: 0.407 ns, u_fe.g_dc\[3\].u_dc.step_q\[25\]$_DFFE_PP0P_/CLK late against u_h5.u_ram_ie.u_mem/A_CLK early
  scan_shift: PASS 8 chains, 5700 scan flops, lengths 712 to 713 (from build/hre/scan_chains.txt), 64 bits through each
  idle_power: PASS idle standard-cell power 3.459 mW is 6.0% of the workload's 57.838 mW at the slow corner (target 15%)
  xprop: PASS netlist, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 832 times, none unknown
  tm2_spacing: PASS 0 violations of 5 um beside lines over 5 um wide with runs over 50 um, 0 TopMetal2 shapes in hre
  pass  utilization 51.77% over the L (cells 807780 um2, RAMs 819622 um2, L 3143299 um2), target 52%
  pass  every flop is a scan flop but those listed (5700 scan, 8 plain, 0 unlisted)

The floorplan check now takes the plain flops that the specification names (``u_out.age_q*``) and was seen to
fail on the same layout without that list. ``make eco1-handoff`` wrote and checked the views of this layout. The LEF
and the STIL file equal those of 1.0, and the Liberty moved by 0.26 ps at most (integration notes, Release 1.1).

Result
------

======================================  =======================  =======================
Figure                                  1.0 (full-4)             1.1 (full-5, eco1-2)
======================================  =======================  =======================
setup slack, slow (ns)                  +0.663                   +0.663
hold slack, fast (ns)                   +0.117                   +0.117
clk_core insertion (ns)                 2.539                    2.539
clk_core skew (ns)                      0.407                    0.407
clk_core mean arrival, sign-off (ns)    2.359                    2.359
idle power, slow                        6.0% (3.452 mW)          6.0% (3.459 mW)
power at slow (mW)                      99.6                     100.5
IR drop, worst rail                     0.135%                   0.135%
DRC, LVS, antennas, routing             clean                    clean
utilization over the L                  51.74%                   51.77%
cells added, moved, removed             --                       82, 0, 2
nets routed again                       --                       122
mutants caught                          26 of 30, 18 of 20       25 of 30, 18 of 20
======================================  =======================  =======================

Open: the mutant bar. Four survivors are the sites that survive on 1.0 too (5, 14, 16 and 27). The fifth, 18,
inverts bit 3 of the delay line's write pointer between writes. Within a stream the pointer is then right at every
write, and after a restart whose gap is an odd number of core cycles it is off by 8, for writes and reads alike.
The 1.0 testbench caught it in the adc_reset run, through the held entries of the old stream. Release 1.1 never
reads an entry of an earlier stream, so no port shows it, and sign-off's analysis did not set it aside. We added a
check to the freeze run that a frozen canceller's update clock stops. It caught 27 (and a copy of the RTL with both
update gates held open), but it reaches inside the design, which sign-off's design check refuses, so it was taken
out again. For 5, 14, 16 and 18 we found no sequence of port inputs that shows them (run record signoff-3 gives the
reasons for the first three). The item stands in ``signoff/pending``.

Not checked here: DRC ran without the density rules, and the RAMs are the kit's black boxes in DRC and LVS. The
eight new flops are on no scan chain.
