release-13: sign-off of route-17, the layout of release 4.1
===========================================================

The layout of release 4.1 is route-17 (run record harden-1). Its sign-off runs at both grades, in order.

First whole run (full-25)
-------------------------

``signoff run signoff/hre_150.toml`` on route-17 with the testbench of 4.0, before any of 4.1's testbench had landed,
passed 29 checks and failed the record alone, since the layout's figures had moved from 4.0's::

  FAIL  record       17 of 19 items passed
        fail standard_cell_power_mw: 55.844, recorded as 54.093 (within 1.08)
        fail timed_endpoints: 28307, recorded as 27545 (within 551)

The 381 fine-gate copies and their clock nets add the endpoints and about 1.8 mW, within the power goal of 59.35 mW.

Record runs (full-26, full-27)
------------------------------

Whole sign-offs of route-17 with ``--record``, at 150 MHz (full-26) and 133 MHz (full-27), wrote
``runs/signoff.csv`` (commit 55de659). They ran the testbench of commit 9233947; full-27 also had the review
round's additions to the retune and freeze runs in the working tree. Both gave SIGNOFF PASS with 29 checks passed
(record not applicable when recording)::

  figure                          133 MHz (full-27)  150 MHz (full-26)  4.0, 133 / 150
  setup, slow                     +1.279 ns          +0.427 ns          +1.296 / +0.444
  hold, fast                      +0.120 ns          +0.120 ns          +0.083
  power_mw                        95.25              105.99             93.69 / 104.24
  macro_power_mw                  45.43              50.14              45.43 / 50.15
  standard cells                  49.82              55.84              48.26 / 54.09
  clock_power_mw                  12.66              14.20              11.17 / 12.54
  sequential_power_mw             23.16              25.95              23.10 / 25.88
  combinational_power_mw          14.01              15.69              13.99 / 15.67
  IR drop, worst rail             0.145%             0.162%             0.121% / 0.136%
  clock slew at typical (sign-off) 78.4 ps           78.4 ps            101.1 ps
  cell area                       818,285 um2        818,285 um2        808,816 um2

Clean checkout (full-28)
------------------------

A fresh clone of commit cf3f401, with no build folder and an empty home, ran ``make signoff THREADS=8`` in 73 minutes
(full-28). It rebuilt the layout with a DEF equal to route-17's byte for byte, gave SIGNOFF PASS on both
configurations with 30 checks passed each, and passed every own check but two, which could not write their
reports::

  /bin/sh: 1: cannot create build/gates/final.txt: Directory nonexistent
  make[1]: *** [scripts/gates.mk:35: check-gates] Error 2
  make[1]: *** [scripts/gates.mk:39: check-gates-synth] Error 2
  make: *** [Makefile:151: signoff] Error 2

Both targets are in ``checks`` alone, and no earlier run showed it because every build folder used so far already
held ``build/gates`` from the RTL check of make ci. Every other own check passed, at both grades where it depends
on the period::

  build/hre/clock_report_133.txt:PASS
  build/hre/clock_report_150.txt:PASS
  clock_slew: PASS 9 runs, every clock pin within its limit
  scan_shift: PASS 8 chains, 5709 scan flops, lengths 713 to 714 (from build/hre/scan_chains.txt), 64 bits through
  each, only spare flops off the chains
  xprop: PASS RTL, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 832 times, none unknown
  xprop: PASS netlist, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 832 times, none unknown
  idle_power: PASS idle standard-cell power 2.490 mW is 4.7% of the workload's 52.562 mW at the slow corner
  (target 15%), 4.8% at typical, all 6 regional clock gates closed in idle, the 9 RAMs excluded
  idle_power: PASS idle standard-cell power 2.768 mW is 4.7% of the workload's 59.239 mW at the slow corner
  (target 15%), 4.8% at typical, all 6 regional clock gates closed in idle, the 9 RAMs excluded
  tm2_spacing: PASS 0 violations of 5 um beside lines over 5 um wide with runs over 50 um, 0 TopMetal2 shapes in hre
  CHECK PASS
  layout: PASS build/hre/8_recover.def equals the reference byte for byte, build/hre/8_recover.gds equals it in
  every byte but the dates of its 344 library and structure headers

The runs that must fail failed (scan shift, four-state, idle power tight and three broken netlists, TopMetal2,
clock slew on a weak leaf and without the limit, the thirteen bad inputs of the proofs, the moved and renamed layout
copies). The clock slew by corner, the same in func at both grades and in shift: 0.125 ns slow, 0.082 ns typical,
0.064 ns fast over 9,668 pins (9,696 in shift), worst at a fine gate's flop
(``u_fe.g_dc[2].u_dc.u_acc.g_slice[5].slice_q[20]``) and at the fast corner a tree buffer.

Commit 79b6516 makes the folder in both targets. ``make check-gates`` on main's build of route-17 into a fresh
folder then passed::

  gate_check: PASS 24 runs (12 runs at 2 periods), 734594 gate slots and 16887 gate requests judged against the
  gate table, 2919 requests left out where no slot grid is known, 99 s

Clean checkout of the fix (full-29)
-----------------------------------

A fresh clone of commit 79b6516 ran ``make signoff THREADS=8`` in 75 minutes (full-29). It rebuilt the same layout
(DEF equal to route-17's) and gave both verdicts again::

  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hre_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
  gate_check: PASS 24 runs (12 runs at 2 periods), 734594 gate slots and 16887 gate requests judged against the
  gate table, 2919 requests left out where no slot grid is known, 83 s

The gate check passed on the final and the synthesized netlist, and every own check of full-28 passed with the same
figures, but make failed on one run of ``make formal-broken``::

  formal: fe_valid_reach DID NOT FAIL: FAIL, exit 2, 390 s
  make[1]: *** [formal/formal.mk:121: formal-broken] Error 1

The solver did find the reach trace, as it must (``Output 0 of miter ... was asserted in frame 754``), but the
simulator's replay of that trace did not print the failed assertion, and the script counts a bad input as failed
only with it. The same run failed as it must in full-28 (step 659) and in two earlier runs (steps 650 and 674); the
solver's traces differ between runs. ``make signoff`` of 79b6516 therefore did not pass as a whole. A second
``make formal-broken`` in the same checkout, with an empty home, passed, with all thirteen runs failing as they
must (``fe_valid_reach`` at step 667, 193 s). The next section gives the cause and the fix.

The reach run's replay (after full-29)
--------------------------------------

Ten fresh solver runs of ``fe_valid_reach`` on the AIGER model of a fresh clone of commit 022f803 (the same model
file, byte for byte, as in three earlier build folders; ten runs side by side) found traces that end at steps 647 to
779 in 71 to 705 s, and the simulator's replay of two of them (steps 678 and 685) did not show the failed assertion.
The solver's traces differ between runs of the same model. A simulation of the AIGER model itself along the solver's
trace (a scratch script, not kept) held both assumptions in every frame and raised the assertion in the last one, so
the trace is one of the model that the solver was given. The replay departs from it at the FIFO's memory cell,
``u_fe.u_fifo.word_q``, after the flow's clock conversion has made its write port unclocked, with the address, data
and enable sampled a step earlier. In the first trace the marker word sits in word 0, a clk_adc edge and the fall of
the write side's reset come in one step (669), and in the next step, with the cell's write enable low, the
simulator's word 0 turns to zero; the solver's model keeps the marker, the read of step 672 takes it, and x_valid
rises in cycle 2 of the slot. In the second trace word 0 turns to zero at a clk_adc edge one step after the reset
fell, with the write enable low again. The simulator's own dump thus shows a write with the enable low, so the fault
lies in its handling of the converted memory, not in the design or the harness.

Two changes followed, in three commits:

- ``formal/fe_valid_reach.sby`` maps the memory to its word registers (``memory_map``) before the clock conversion,
  the same logic that the solver's model already got from it, and every run that the simulator replays asserts that
  no memory cell is left. The old configuration fails that assertion (sby ERROR, counted as DID NOT FAIL). 19 of 20
  fresh runs of the mapped configuration (ten side by side, twice) found traces that end at steps 608 to 1,254 in 47
  to 525 s, each replayed with its failed assertion; the twentieth timed out at 900 s.
- Each run that the simulator replays starts two solver runs of its configuration, the first trace ends both, and
  its time-out is 1800 s. Five such runs of ``fe_valid_reach`` (side by side) took 170 to 203 s, each replayed. Under
  ``make -j 3`` the first version of this stopped for good: the solver run that the other's trace ended did not give
  its job slot back, and the three runs then waited on each other with no process running. Each run now keeps its
  own three job slots outside make's job server, and ``make formal-broken`` passed in 4 minutes 17 seconds with all
  thirteen bad inputs failing as they must (``fe_valid_reach`` at step 636, 124 s), commit 3a04f89.

Release runs (release-13, release-14)
-------------------------------------

``signoff run signoff/hre.toml --release`` and ``signoff run signoff/hre_150.toml --release`` ran on full-28's
build. full-28's sign-off inputs (RTL, testbench, constraints, configurations, layout) equal those of commit
79b6516, which changes ``scripts/gates.mk`` alone::

  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hre_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both read the figures of ``runs/signoff.csv`` within 2% (record passed), with mutants 26 of 30 and 19 of 20.

Clean checkout of the release commit (full-30)
----------------------------------------------

A fresh clone of commit 3a04f89 ran ``make signoff THREADS=8`` with an empty home in 70 minutes (full-30), beside
``make ci`` from another clean clone of the same commit (4 threads, passed in 19.5 minutes). It rebuilt the same
layout and gave both verdicts with the figures of full-28 and full-29, and make ended with status 0: every own check
passed at both grades and every run that must fail failed::

  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hre_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
  layout: PASS build/hre/8_recover.def equals the reference byte for byte, build/hre/8_recover.gds equals it in
  every byte but the dates of its 344 library and structure headers
  clock_slew: PASS 9 runs, every clock pin within its limit
  gate_check: PASS 24 runs (12 runs at 2 periods), 734594 gate slots and 16887 gate requests judged against the
  gate table, 2919 requests left out where no slot grid is known, 96 s
  formal: fe_valid_reach failed as it must (abc pdr, witness replayed by simulator): fe_valid.sv:238.7-238.49 in
  step 674, 95 s

The clock report, scan shift, four-state, idle power and TopMetal2 lines equal full-28's above (insertion 2.514 ns,
skew 0.428 ns; clock slew 0.125 ns at the slow corner over 9,668 pins). All thirteen bad inputs of the proofs failed
as they must, the seven replayed by the simulator in 45 to 128 s. Sign-off's draws left 3, 10, 27, 31 and control 97
at 133 MHz (16 and 18 set aside) and 3, 10, 16, 27 and control 97 at 150 MHz (18 set aside), as in full-28.

Release runs on the release commit's build (release-15, release-16)
--------------------------------------------------------------------

``signoff run signoff/hre.toml --release`` and then ``signoff run signoff/hre_150.toml --release`` ran on full-30's
build of commit 3a04f89, each with an empty home and its own ``--out``, one after the other (7 and 8 minutes)::

  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hre_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both read the figures of ``runs/signoff.csv`` within 2% (record passed). Their mutant draws left 3, 10, 27, 31 and
control 97 at both grades, with 16 and 18 set aside.

What was not run
----------------

The gate check's netlist runs and the own power figures are the project's own, outside sign-off. Sign-off's draws
are answered survivor by survivor in run record harden-1. The proofs' bad inputs that the simulator replays were
judged on 3a04f89 in ``make formal-broken`` twice (once in the working checkout, once in full-30); the
solver's time on them varies from run to run, and a run beyond the 1800 s time-out would fail make signoff.

Clean checkout after the records (full-31)
------------------------------------------

A fresh clone of commit e461ae1, which differs from the release commit 3a04f89 in ``doc/``, ``runs/`` and
``README.rst`` alone, ran ``make signoff THREADS=8`` with an empty home, with sign-off 1.6d and ``signoff lock``
passing, in 73 minutes (full-31). It rebuilt route-17 (the routed DEF equal byte for byte to the working build's) and
make ended with status 0: every own check passed at both grades and every run that must fail failed::

  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hre_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
  clock_slew: PASS 9 runs, every clock pin within its limit
  gate_check: PASS 24 runs (12 runs at 2 periods), 734594 gate slots and 16887 gate requests judged against the
  gate table, 2919 requests left out where no slot grid is known, 86 s

Clock slew at the slow corner is 0.125 ns over 9,668 pins at both grades, as in full-30. All thirteen bad inputs of
the proofs failed as they must, the seven replayed by the simulator in 63 to 118 s (fe_valid_reach in step 1,213,
79 s). ``make ci`` from a clean clone of e461ae1 with an empty home passed in about 18 minutes at 4 threads before
this run.
