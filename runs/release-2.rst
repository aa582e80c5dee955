release-2: make signoff of both releases from a clean checkout, and the release run of 1.1
==========================================================================================

A fresh clone of commit 99630ef, with no build folder, ran ``make signoff THREADS=8`` in 56.9 minutes (full-6). It
built the 1.0 layout from synthesis to the ECO stage, its views, hand-off checks and IR feed points, ran the whole
sign-off of ``signoff/hre.toml`` and the project's own checks, then applied the patches of release 1.1, built the
ECO stage on the 1.0 database, wrote and checked its hand-off, and ran the whole sign-off of
``signoff/hre_eco1.toml`` and the own checks on the changed layout. The routed DEFs of both layouts equal, byte for
byte, those of full-4 and full-5::

  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  hand-off in build/eco1/handoff, every check passed
  PASS  frozen       11 of 11 items passed, 168 s
  OPEN  mutants      1 of 2 items passed, 549 s
  PASS  drc          3 of 3 items passed, 1492 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN hre_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
  scan_shift: PASS 8 chains, 5700 scan flops, lengths 712 to 713 (from build/hre/scan_chains.txt), 64 bits through each
  idle_power: PASS idle standard-cell power 3.459 mW is 6.0% of the workload's 57.838 mW at the slow corner (target 15%)
  xprop: PASS netlist, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 832 times, none unknown
  tm2_spacing: PASS 0 violations of 5 um beside lines over 5 um wide with runs over 50 um, 0 TopMetal2 shapes in hre
  pass  utilization 51.77% over the L (cells 807780 um2, RAMs 819622 um2, L 3143299 um2), target 52%
  CHECK PASS

The clock report of the ECO layout in the same run read 2.539 ns of insertion and 0.407 ns of skew. Both
configurations read the figures of ``runs/signoff.csv`` within 2% (record passed).

The release run of 1.1 followed in the same clone, ``signoff run signoff/hre_eco1.toml --release -j 14``, in 8.5
minutes. Under the release bars nothing may be open, so the mutant bar fails it; every other check passed, DRC
without the kit's extra rules, which a release of over 10,000 cells leaves out::

  FAIL  mutants      1 of 2 items passed, 237 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  PASS  drc          3 of 3 items passed, 505 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF FAIL hre_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

=====================================  ==============  ==============  ==============
Figure                                 full-6, 1.0     full-6, 1.1     release-2, 1.1
=====================================  ==============  ==============  ==============
verdict                                PASS            OPEN            FAIL
checks passed                          30              30              30
setup slack (ns)                       +0.663          +0.663          +0.663
hold slack (ns)                        +0.117          +0.117          +0.117
power at slow (mW)                     99.6            100.5           100.5
mutants caught                         26 of 30        25 of 30        25 of 30
control mutants caught                 18 of 20        18 of 20        18 of 20
=====================================  ==============  ==============  ==============

Release 1.1 is therefore not signed off. Its one open item is the mutant bar, whose survivors run record eco1-1
describes. The layout, its hand-off and the project's own checks are those of this run.
