release-9: sign-off and release runs of release 3.1 at 133 and 150 MHz
=======================================================================

Release 3.1 is the route-14 layout of release 3.0 with the testbench of run record bench-1. Each whole sign-off
was run with ``--record`` on the working build, at 8 threads, one after the other, then the clean-checkout ``make
signoff`` and the release runs of both grades.

Whole sign-off at 150 MHz (full-17)
-----------------------------------

``signoff run signoff/hre_150.toml --record`` (24 minutes) passed every check, the mutant bar included::

  PASS  bench        18 of 18 items passed, 176 s
  PASS  coverage     3 of 3 items passed, 200 s
  PASS  gatesim      24 of 24 items passed, 434 s
  PASS  mutants      2 of 2 items passed, 672 s
  PASS  drc          3 of 3 items passed, 1452 s
  SIGNOFF PASS hre_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant draw caught 26 of 30 (2 others proved equivalent) and 18 of 20 in control logic (3 proved equivalent).
The survivors are 5, 14, 18 and 27, and 96 and 98 in control, as at 133 MHz in release 3.0; mutant 17 is now
caught. Coverage is 99.5% of lines (790 of 794) and 98.5% of branches (339 of 344), as in 3.0. Setup was +0.620 ns
at the slow corner and hold +0.122 ns at the fast corner, IR drop 0.142% and power 114.66 mW, the figures of
full-14, since the layout is the same.

Whole sign-off at 133 MHz (full-18)
-----------------------------------

``signoff run signoff/hre.toml --record`` (26 minutes) passed every check::

  PASS  bench        18 of 18 items passed, 67 s
  PASS  coverage     3 of 3 items passed, 324 s
  PASS  gatesim      24 of 24 items passed, 494 s
  PASS  mutants      2 of 2 items passed, 728 s
  PASS  drc          3 of 3 items passed, 1534 s
  SIGNOFF PASS hre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant draw gave the same 26 of 30 and 18 of 20, with the same survivors, and coverage the same 99.5% and 98.5%.
Setup was +1.472 ns, hold +0.122 ns, IR drop 0.127% and power 102.97 mW, as in full-15. Neither run changed a figure
of ``runs/signoff.csv``, which holds no testbench figure but the throughput and the idle times of the workload run.

Clean checkout (full-19)
------------------------

A fresh clone of commit 735c21b, with no build folder and an empty home, ran ``make signoff THREADS=8`` in 60
minutes (full-19). It synthesized and laid out the block, wrote and checked the hand-off of both grades, ran both
whole sign-offs one after the other, the project's own checks and the comparison of the layout with release
3.0's::

  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS hre_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
  build/hre/clock_report_133.txt:PASS
  build/hre/clock_report_150.txt:PASS
  scan_shift: PASS 8 chains, 5709 scan flops, lengths 713 to 714 (from build/hre/scan_chains.txt), 64 bits through
  each, only spare flops off the chains
  xprop: PASS RTL, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 832 times, none unknown
  xprop: PASS netlist, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 832 times, none unknown
  idle_power: PASS idle standard-cell power 3.522 mW is 5.8% of the workload's 60.478 mW at the slow corner
  idle_power: PASS idle standard-cell power 3.931 mW is 5.8% of the workload's 68.166 mW at the slow corner
  tm2_spacing: PASS 0 violations of 5 um beside lines over 5 um wide with runs over 50 um, 0 TopMetal2 shapes in hre
  CHECK PASS
  layout: PASS build/hre/7_eco.def equals the reference byte for byte, build/hre/7_eco.gds equals it in every byte
  but the dates of its 347 library and structure headers

The record check found every figure of ``runs/signoff.csv`` at both grades (18 of 18 items each), and each own
check failed on its broken input in the same run, the layout comparison on a moved DEF coordinate and a renamed GDS
structure. The clock report gave insertion 2.501 ns and skew 0.430 ns at both grades, as in 3.0. Of
the 39 files of the hand-off that it wrote, 38 equal those written from route-14 for release 3.0 byte for byte
(LEF, netlist, STIL, SPEF, Liberty and SDC of both grades, trunk reports, spare list and reports), and the GDS
equals it but for its header dates.

Release runs
------------

The release runs followed in the same clone, ``signoff run signoff/hre.toml --release -j 8`` (release-9, 11
minutes) and ``signoff run signoff/hre_150.toml --release -j 8`` (release-10, 11 minutes), each in an empty home.
DRC ran without the kit's extra rules, which a release of over 10,000 cells leaves out::

  release-9   PASS  mutants      2 of 2 items passed, 626 s
  release-9   PASS  drc          3 of 3 items passed, 533 s
  release-9   PASS  record       18 of 18 items passed, 0 s
  release-9   SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  release-10  PASS  mutants      2 of 2 items passed, 672 s
  release-10  PASS  drc          3 of 3 items passed, 593 s
  release-10  PASS  record       18 of 18 items passed, 0 s
  release-10  SIGNOFF PASS hre_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 3.1 is therefore signed off at 133 MHz and at 150 MHz, from the one layout of release 3.0.

Release 3.0 against release 3.1
-------------------------------

==========================================  ==================  ==================  ==================
Figure                                      3.0, both grades    3.1, 133 MHz        3.1, 150 MHz
==========================================  ==================  ==================  ==================
mutants caught, all                         26 of 30 at 133,    26 of 30            26 of 30
                                            25 of 30 at 150
mutants caught, control                     18 of 20            18 of 20            18 of 20
line and branch coverage                    99.5%, 98.5%        99.5%, 98.5%        99.5%, 98.5%
resets run, seeds 1000 to 1499, failed      1 at 7.518 ns,      0                   0
                                            3 at 6.666 ns
saturation_delay, seeds 1000 to 1499,       0 at 7.518 ns,      0                   0
failed                                      296 at 6.666 ns
release run                                 PASS at 133,        PASS                PASS
                                            FAIL at 150
layout, hand-off and their figures          route-14            as 3.0              as 3.0
==========================================  ==================  ==================  ==================

Not checked
-----------

- The GDS cannot equal route-14's byte for byte, because the stream writer stamps the library and each structure
  with the time of writing; every other byte is equal (``scripts/layout_digest.py``).
- The release runs left out the kit's extra DRC rules, as a release of over 10,000 cells does, and ran without
  density rules, as in 3.0.
- The clean-checkout run shared the machine with a ``make ci`` at 4 threads for its first 8 minutes.
