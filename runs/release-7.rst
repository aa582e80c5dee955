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
