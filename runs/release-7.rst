release-7: sign-off and release runs of release 3.0 at 133 and 150 MHz
======================================================================

Release 3.0 is the route-14 layout (run record route-13), signed off at both grades. Each whole sign-off was run with
``--record`` on the working build, at 8 threads, one after the other, and the project's own checks followed.

Whole sign-off at 150 MHz (full-14)
-----------------------------------

``signoff run signoff/hre_150.toml --record`` (22 minutes) passed every check but the mutant bar::

  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  FAIL  mutants      1 of 2 items passed, 609 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
        note: survivor 17 (all): rtl/hre_status_handshake.sv:27: u_ring.u_status_handshake.request is never reset
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL hre_150 (not signed off): 28 passed; failed: mutants

Setup was +0.620 ns at the slow corner, hold +0.122 ns at the fast corner, IR drop 0.142%, power 114.66 mW. The run
started before the pending row below was written, so it reads FAIL where a later run reads OPEN.

Whole sign-off at 133 MHz (full-15)
-----------------------------------

``signoff run signoff/hre.toml --record`` (27 minutes) passed every check, the mutant bar included (26 of 30)::

  PASS  mutants      2 of 2 items passed, 617 s
  SIGNOFF PASS hre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup was +1.472 ns, hold +0.122 ns, IR drop 0.127%, power 102.97 mW, coverage 99.5% of lines and 98.5% of branches.

Own checks
----------

On the same layout, with sign-off's parasitics::

  build/hre/clock_report_133.txt:PASS
  build/hre/clock_report_150.txt:PASS
  scan_shift: PASS 8 chains, 5709 scan flops, lengths 713 to 714 (from build/hre/scan_chains.txt), 64 bits through
  each, only spare flops off the chains
  xprop: PASS netlist, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 832 times, none unknown
  idle_power: PASS idle standard-cell power 3.522 mW is 5.8% of the workload's 60.478 mW at the slow corner
  (target 15%), 5.9% at typical, all 6 clock gates closed in idle, the 9 RAMs excluded
  idle_power: PASS idle standard-cell power 3.931 mW is 5.8% of the workload's 68.166 mW at the slow corner
  (target 15%), 5.9% at typical, all 6 clock gates closed in idle, the 9 RAMs excluded
  tm2_spacing: PASS 0 violations of 5 um beside lines over 5 um wide with runs over 50 um, 0 TopMetal2 shapes in hre
  pass  utilization 52.72% over the L (cells 837634 um2, RAMs 819622 um2, L 3143299 um2), target 52%
  CHECK PASS

The two idle-power lines are the 133 and the 150 MHz grade. The clock report gave insertion 2.501 ns, skew 0.430 ns
and RAM leads of 0.062 to 0.143 ns at both grades. Each check was also seen to fail on its broken input in the same
run. The constraints were seen to stop when ``ADC_PERIOD`` was left at 60.144 ns with ``CORE_PERIOD`` at 6.666 ns.

Clean checkout (full-16)
------------------------

A fresh clone of commit b2701f4, with no build folder and an empty home, ran ``make signoff THREADS=8`` in 57
minutes (full-16). It synthesized and laid out the block, wrote and checked the hand-off of both grades, ran both
whole sign-offs one after the other and the project's own checks. The routed DEF equals route-14's byte for byte,
and the record check found every figure of ``runs/signoff.csv`` at both grades::

  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  OPEN  mutants      1 of 2 items passed, 661 s
  SIGNOFF OPEN hre_150 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
  build/hre/clock_report_133.txt:PASS
  build/hre/clock_report_150.txt:PASS
  scan_shift: PASS 8 chains, 5709 scan flops, lengths 713 to 714 (from build/hre/scan_chains.txt), 64 bits through
  each, only spare flops off the chains
  idle_power: PASS idle standard-cell power 3.522 mW is 5.8% of the workload's 60.478 mW at the slow corner
  idle_power: PASS idle standard-cell power 3.931 mW is 5.8% of the workload's 68.166 mW at the slow corner
  CHECK PASS

The release runs followed in the same clone, ``signoff run signoff/hre.toml --release -j 8`` (release-7, 9
minutes) and ``signoff run signoff/hre_150.toml --release -j 8`` (release-8, 10 minutes). DRC ran without the kit's
extra rules, which a release of over 10,000 cells leaves out::

  release-7  PASS  mutants      2 of 2 items passed, 551 s
  release-7  PASS  drc          3 of 3 items passed, 486 s
  release-7  PASS  record       18 of 18 items passed, 0 s
  release-7  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  release-8  FAIL  mutants      1 of 2 items passed, 605 s
  release-8  PASS  drc          3 of 3 items passed, 512 s
  release-8  SIGNOFF FAIL hre_150 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Release 3.0 is therefore signed off at 133 MHz. At 150 MHz it goes out from the same layout, not signed off, for
the mutant bar alone, which the locked testbench cannot meet at 6.666 ns (below).

Release 2.1 against release 3.0
-------------------------------

The 2.1 figures are those of run full-11 (run record eco2-1) and its hand-off; the 3.0 figures those of full-14 and
full-15, the own checks above and the 3.0 hand-off. The timing models' minimum periods are clk_core's, from each
model's ``minimum_period``.

==========================================  ==================  ==================  ==================
Figure                                      2.1, 133 MHz        3.0, 133 MHz        3.0, 150 MHz
==========================================  ==================  ==================  ==================
setup, slow corner                          +0.312 ns           +1.472 ns           +0.620 ns
hold, fast corner                           +0.127 ns           +0.122 ns           +0.122 ns
clk_core insertion delay                    2.451 ns            2.501 ns            2.501 ns
clk_core skew                               0.398 ns            0.430 ns            0.430 ns
idle power, share of full load              5.9%                5.8%                5.8%
static IR drop                              0.162%              0.127%              0.142%
full-load power, slow corner                102.58 mW           102.97 mW           114.66 mW
utilization over the L                      52.48%              52.72%              52.72%
cells at synthesis                          43,956              44,507              44,507
spare cells                                 1,331 left          1,294               1,294
DRC, LVS                                    clean               clean               clean
model minimum period, slow                  7.498 ns            6.136 ns            6.136 ns
model minimum period, typical               4.899 ns            3.879 ns            3.879 ns
model minimum period, fast                  3.217 ns            2.625 ns            2.625 ns
==========================================  ==================  ==================  ==================

The model is one for both grades but for the constraints it is checked with, so its minimum period is the same;
the margin against the grade's period is 1.382 ns at 133 MHz and 0.530 ns at 150 MHz at the slow corner.

The mutant bar at 150 MHz
-------------------------

The 150 MHz runs of the same RTL and locked testbench catch 25 mutants where the 133 MHz runs catch 26. The
difference is mutant 17, the status handshake's request without its reset. The design clears the request with
``rst_core_n``; the mutant clears it only at the first clk_core edge in reset. If the request has just risen, the
core then still sees the exchange busy at that edge and keeps its snapshot word, which is zeroed one edge later
than the interface states, and a ring load between those two edges takes the STATUS word from before the reset.
The testbench reads STATUS at such a load only in its 16 load probes of the resets run, each of which waits for any
toggle of the request. We ran the mutant in a copy of the RTL in Verilator:

==============================  ===================================  ===================================
Run                             7.518 ns                             6.666 ns
==============================  ===================================  ===================================
resets, seed 6                  caught at probe 0, a rising request  missed: all 16 probes meet a falling
                                (register 08 reads 0000000e)         request
the twelve runs                 caught once                          none catch it
resets, seeds 100 to 149        50 of 50 catch it                    0 of 50 (800 probes, none rising)
a probe that waits for a        caught, passes on the real RTL       caught, passes on the real RTL
rising request (scratch copy)
==============================  ===================================  ===================================

At 6.666 ns the mutant loaded a stale word twice in the twelve runs, and no read saw it. The testbench is locked for
this release and the design is not changed to remove a mutant, so the survivor stays in ``signoff/pending`` with
this cause, and the 150 MHz grade is not signed off for the bar alone.

A testbench artefact found on the way
-------------------------------------

A sweep of seeds 100 to 149 of the resets run at 6.666 ns on the real RTL, made while the survivor was traced,
failed on seed 143 with seven lines, the first ``ring_out byte 0 of frame to 01 came 0 ticks after it was driven,
not 2``. That seed's random start put ``rst_ring_n``'s release exactly on a clk_ring edge. The ring's reset
synchronizer took that edge as its first, the testbench counted from the next one, and the test header that it
expects to be ignored on the second edge was served on the design's third. Every byte was forwarded two clk_ring
cycles after it was sampled, as the interface states. The same happens at 133 MHz: of seeds 1 to 849 at 7.518 ns,
seed 531 fails with the same seven lines, and two more seeds with a release on an edge passed because no header
followed them. A copy of the RTL with the release 1 ps later passed both seeds. No design can promise the count for
a release inside the synchronizer's recovery and removal window, so the interface now says so (Resets), and the
testbench, which is locked, keeps the check. The twelve runs have no release on an edge at either period. The sweep
also showed that the test header follows only releases of all three resets together, never ``rst_ring_n`` alone.

Not checked
-----------

The survivor and the seeds were traced in Verilator from zeros only, not in the four-state simulator or on the
netlist, and only the resets run was swept.
