release-11: sign-off and release runs of release 4.0 at 133 and 150 MHz
=======================================================================

Release 4.0 is the route-16 layout of run record power-1: the RTL with 492 fine clock gates, the tree stage that
stands them at the leaves, ``sg13g2_buf_4`` leaf drivers and the sizing-recovery stage. Each whole sign-off was run
with ``--record`` on a clean checkout's build of commit d5d60e7 (``make recover``), at 8 threads, one after the
other, then the clean-checkout ``make signoff`` and the release runs of both grades. The testbench, the workload
files and the limits are those of release 3.1, locked.

Whole sign-off at 150 MHz (full-22)
-----------------------------------

``signoff run signoff/hre_150.toml --record`` (23 minutes) passed every check and both power goals::

  PASS  bench        18 of 18 items passed, 67 s
  PASS  coverage     3 of 3 items passed, 130 s
  PASS  slack        36 of 36 items passed, 176 s
  PASS  power        5 of 5 items passed, 453 s
  PASS  gatesim      24 of 24 items passed, 456 s
  PASS  ir           2 of 2 items passed, 587 s
  PASS  mutants      2 of 2 items passed, 716 s
  PASS  drc          3 of 3 items passed, 1355 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS hre_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup was +0.444 ns at the slow corner (3.1: +0.620 ns) and hold +0.083 ns at the fast corner (+0.122 ns). Power
was 104.24 mW, of which the RAMs 50.15 mW and the standard cells 54.09 mW against the goal of 59.35 mW (3.1: 64.52
mW). IR drop was 0.136% (0.142%). The mutant draw caught 26 of 30 (2 set aside) and 19 of 20, with survivors 3,
10, 27 and 31 and control 97 (run record power-1); coverage 99.49% of lines and 98.46% of branches. Clock slew at
the typical corner was 101.1 ps against 150 ps.

Whole sign-off at 133 MHz (full-23)
-----------------------------------

``signoff run signoff/hre.toml --record`` (23 minutes) passed every check and both power goals::

  PASS  slack        36 of 36 items passed, 302 s
  PASS  power        5 of 5 items passed, 404 s
  PASS  mutants      2 of 2 items passed, 683 s
  PASS  drc          3 of 3 items passed, 1366 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS hre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup was +1.296 ns (3.1: +1.472 ns) and hold +0.083 ns. Power was 93.69 mW, the standard cells 48.26 mW against
the goal of 52.93 mW (3.1: 57.54 mW), IR drop 0.121% (0.127%), with the same mutants and coverage. Both runs wrote
their figures to ``runs/signoff.csv`` (commit 988fad1).

Worst paths
-----------

At 150 MHz the worst setup path of route-16 is a FIR multiply, as in 3.0, and the worst hold path runs into an H5
RAM's write data, which the flow's hold repair aims at 0.1 ns by its own estimate. Every other setup check, the fine gates'
enables at their clock pins included, has more slack::

  setup/func/slow_1p08V_125C 0.44383 ns (at least 0), u_h5.u_fir.operand_io[1]$_DFF_P_/Q to
    u_h5.u_fir.u_mac_odd.real_low[18]$_DFF_P_/D
  hold/func/fast_1p32V_m40C 0.082692 ns (at least 0), u_h5.u_lms.upd_io[25]$_DFF_P_/Q to
    u_h5.u_ram_io.u_mem/A_DIN[25]

route-15's worst setup path (full-20, +0.397 ns) ran from the H5 read address into an LMS step register, and its
worst hold path into the same RAM's write data (+0.107 ns).

Power by group
--------------

=======================  ============  ============  ============  ============
Figure (mW)              3.1, 133 MHz  4.0, 133 MHz  3.1, 150 MHz  4.0, 150 MHz
=======================  ============  ============  ============  ============
power_mw                 102.97        93.69         114.66        104.24
macro_power_mw           45.43         45.43         50.15         50.15
standard cells           57.54         48.26         64.52         54.09
clock_power_mw           13.17         11.17         14.79         12.54
sequential_power_mw      29.18         23.10         32.73         25.88
combinational_power_mw   15.18         13.99         17.00         15.67
leakage_power_mw         0.056         0.053         0.056         0.053
=======================  ============  ============  ============  ============

The standard-cell part fell by 16.1% at 133 MHz and 16.2% at 150 MHz; the RAMs' part is unchanged, as planned.

Clock slew at every corner
--------------------------

The constraints set no slew limit on clock paths, so sign-off holds the clock slew at the typical corner alone.
Read on sign-off's parasitics of full-22 at each corner, the largest slew at a register clock pin is 0.162 ns at the
slow corner, 0.103 ns at typical and 0.066 ns at fast, each time at a flop behind a fine gate
(``u_fe.g_dc[5].u_dc.u_result.g_slice[0].slice_q[1]``), where the plan's review asked for the figure (W3).

Clean checkout (full-24)
------------------------

A fresh clone of commit 988fad1, with no build folder and an empty home, ran ``make signoff THREADS=8`` in 59
minutes (full-24). It synthesized and laid out the block, wrote and checked the hand-off of both grades, ran both
whole sign-offs one after the other, the project's own checks and the comparison of the layout with route-16's::

  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hre_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
  build/hre/clock_report_133.txt:PASS
  build/hre/clock_report_150.txt:PASS
  scan_shift: PASS 8 chains, 5709 scan flops, lengths 713 to 714 (from build/hre/scan_chains.txt), 64 bits through
  each, only spare flops off the chains
  xprop: PASS RTL, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 832 times, none unknown
  xprop: PASS netlist, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 832 times, none unknown
  idle_power: PASS idle standard-cell power 2.350 mW is 4.6% of the workload's 50.907 mW at the slow corner
  idle_power: PASS idle standard-cell power 2.610 mW is 4.5% of the workload's 57.370 mW at the slow corner
  tm2_spacing: PASS 0 violations of 5 um beside lines over 5 um wide with runs over 50 um, 0 TopMetal2 shapes in hre
  CHECK PASS
  layout: PASS build/hre/8_recover.def equals the reference byte for byte, build/hre/8_recover.gds equals it in
  every byte but the dates of its 342 library and structure headers

With the record check now comparing, both runs gave full-22's and full-23's figures. The checks seen to fail did so
on their broken inputs: a scan chain cut, the front-end gate's enable left unknown, the 1% idle target, a netlist
without the output gate, one whose H3 update gate never closes, a TopMetal2 pair too close, a moved DEF coordinate
and a renamed GDS structure. The hand-off's LEF equals the 2.1 boundary in size, outline, obstructions and the 147
pins in their order, and differs in the antenna figures at 128 pins.

The own power script on that build (slow corner, mW):

=========  ========  ==============  ======  ==============  ======
Grade      State     Standard cells  3.1     RAMs            3.1
=========  ========  ==============  ======  ==============  ======
133 MHz    adapting  50.907          60.478  52.666          52.666
133 MHz    frozen    36.527          45.079  23.613          23.613
133 MHz    idle      2.350           3.522   0.008           0.008
150 MHz    adapting  57.370          68.166  59.396          59.396
150 MHz    frozen    41.242          50.913  26.631          26.631
150 MHz    idle      2.610           3.931   0.008           0.008
=========  ========  ==============  ======  ==============  ======

The adapting and frozen standard-cell figures are lower than 3.1's at both grades, and idle is 4.6% and 4.5% of
full load against 15%. The clock report gave 2.551 ns of insertion delay, 0.424 ns of skew and RAM leads of 0.041
to 0.109 ns at both grades, and the floorplan check 51.81% utilization and every register within 145.1 um of a
whole spare group.

Release runs (release-11, release-12)
-------------------------------------

On the same build, each in an empty home at 8 threads, ``signoff run signoff/hre.toml --release`` (release-11, 10
minutes) and ``signoff run signoff/hre_150.toml --release`` (release-12, 10 minutes) passed every release bar::

  PASS  drc          3 of 3 items passed, 475 s
  PASS  mutants      2 of 2 items passed, 594 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hre_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both grades of release 4.0 are signed off on the one layout.

Not run or open
---------------

- The four-state simulator ran the testbench at 7.518 ns only, and the compiled simulator at both periods, as the
  design descriptions state; the netlists ran at both periods in sign-off's gatesim.
- The mutant survivors' causes rest on reading the RTL (run record power-1). The testbench was locked, so no test
  was added for them.
- The hand-off's slow model, written with the flow's own parasitic estimate, leaves 0.142 ns at 150 MHz, where
  sign-off's setup slack is +0.444 ns.
