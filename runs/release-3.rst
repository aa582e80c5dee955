release-3: make signoff of both releases from a clean checkout of a343335, and the release run of 1.1
=======================================================================================================

A fresh clone of commit a343335 (the fixed testbench of run record eco1-3, ``make handoff`` writing both hand-offs,
and ``signoff/pending`` after the third attempt at the mutant bar), with no build folder, ran ``make signoff
THREADS=8`` in 56 minutes (full-7). It built the 1.0 layout, wrote and checked the hand-offs of both releases,
ran the whole sign-off of ``signoff/hre.toml`` and the project's own checks, built the ECO stage, and ran the whole
sign-off of ``signoff/hre_eco1.toml`` and the own checks on the changed layout. Both routed DEFs equal, byte for
byte, those of full-6 (and so of full-4 and full-5)::

  hand-off in build/hre/handoff, every check passed
  hand-off in build/eco1/handoff, every check passed
  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  CHECK PASS
  PASS  frozen       11 of 11 items passed, 188 s
  PASS  gatesim      24 of 24 items passed, 320 s
  OPEN  mutants      1 of 2 items passed, 605 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  PASS  drc          3 of 3 items passed, 1524 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN hre_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
  scan_shift: PASS 8 chains, 5700 scan flops, lengths 712 to 713 (from build/hre/scan_chains.txt), 64 bits through each
  idle_power: PASS idle standard-cell power 3.459 mW is 6.0% of the workload's 57.838 mW at the slow corner (target 15%)
  xprop: PASS netlist, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 832 times, none unknown
  tm2_spacing: PASS 0 violations of 5 um beside lines over 5 um wide with runs over 50 um, 0 TopMetal2 shapes in hre
  pass  utilization 51.77% over the L (cells 807780 um2, RAMs 819622 um2, L 3143299 um2), target 52%
  CHECK PASS

The fixed testbench passed sign-off's bench and gatesim checks on the patched RTL and on both netlists of 1.1. The
clock report of the ECO layout read 2.539 ns of insertion and 0.407 ns of skew (limits 2.7 and 0.6).

The release run of 1.1 followed in the same clone, ``signoff run signoff/hre_eco1.toml --release -j 14``, in 8
minutes. It fails on the mutant bar alone; every other check passed, DRC without the kit's extra rules, which a
release of over 10,000 cells leaves out::

  FAIL  mutants      1 of 2 items passed, 274 s
  PASS  drc          3 of 3 items passed, 526 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF FAIL hre_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

=====================================  ==============  ==============  ==============
Figure                                 full-7, 1.0     full-7, 1.1     release-3, 1.1
=====================================  ==============  ==============  ==============
verdict                                PASS            OPEN            FAIL
checks passed                          30              30              30
setup slack (ns)                       +0.663          +0.663          +0.663
hold slack, fast (ns)                  +0.117          +0.117          +0.117
IR drop (slow)                         0.135%          0.135%          0.135%
power at slow (mW)                     99.6            100.5           100.5
line and branch coverage               99.2%, 98.2%    99.5%, 98.5%    99.5%, 98.5%
mutants caught                         26 of 30        25 of 30        25 of 30
control mutants caught                 18 of 20        18 of 20        18 of 20
ECO cells added, moved, removed        --              82, 0, 2        82, 0, 2
ECO nets routed again                  --              122             122
=====================================  ==============  ==============  ==============

The mutant bar of 1.1 is missed after three attempts (run record eco1-3) and stays in ``signoff/pending`` with its
figure and cause. For a target missed so ("Hairstreak-HRE requirements", Verification and sign-off), release 1.1
goes out from this commit and this routed layout, not signed off, and the README says so.
