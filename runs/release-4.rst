release-4: sign-off and release runs of release 2.0
===================================================

Run full-8 is the whole sign-off of route-12's layout, ``signoff run signoff/hre.toml --record``, with the
project's own checks after it. It wrote the figures of release 2.0 into ``runs/signoff.csv`` and stopped on the
mutant bar alone, which ``signoff/pending`` holds with the five survivors of release 1.1 (run record eco1-3)::

  PASS  equiv        6 of 6 items passed
  PASS  structure    7 of 7 items passed
  PASS  constrained  19 of 19 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          11 of 11 items passed
  OPEN  mutants      1 of 2 items passed, 470 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  PASS  drc          3 of 3 items passed
  SIGNOFF OPEN hre (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Sign-off needed no entry for the spare cells. Its equivalence, structure, gate-level simulation, constraint and
LVS checks passed with the 77 spare flops, whose clock pins the static timer counts as unclocked, and with the
spare gates and diodes whose outputs and pins are open. The project's own checks on the same layout::

  scan_shift: PASS 8 chains, 5708 scan flops, lengths 713 to 714 (from build/hre/scan_chains.txt), 64 bits through
  each, only spare flops off the chains
  scan_chains: 77 spare flops off the chains, kept for metal-only changes with CLK, D, SCD and SCE tied low
  xprop: PASS netlist, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 832 times, none unknown
  idle_power: PASS idle standard-cell power 3.505 mW is 5.8% of the workload's 59.922 mW at the slow corner
  (target 15%), 6.0% at typical, all 6 clock gates closed in idle, the 9 RAMs excluded
  tm2_spacing: PASS 0 violations of 5 um beside lines over 5 um wide with runs over 50 um, 0 TopMetal2 shapes in hre
  pass  utilization 52.48% over the L (cells 829950 um2, RAMs 819622 um2, L 3143299 um2), target 52%
  pass  every register has a whole spare group within 150 um (5708 registers, worst 144.9 um, 0 beyond)
  pass  every flop is on a chain but the 77 spare flops (5708 registers, 0 spares on a chain, 0 others off)
  CHECK PASS

Each check written for the spares was also seen to fail on a broken input in the same runs: the floorplan check on
a copy without the output region's spares and with a spare input on a functional net, the scan-shift script on a
netlist with one chain's scan input tied to ``scan_en``, and the hand-off's spare list against a list with one
spare moved by a site.

The release run on the same build, ``signoff run signoff/hre.toml --release`` (release-4, 8 minutes), failed on
the mutant bar alone. DRC ran without the kit's extra rules, which a release of over 10,000 cells leaves out::

  FAIL  mutants      1 of 2 items passed, 476 s
  PASS  drc          3 of 3 items passed, 442 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL hre (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Clean checkout
--------------

A fresh clone of commit 0c101fe, with no build folder and an empty home, ran ``make signoff THREADS=8`` in 32
minutes (full-9). It synthesized and laid out the block, placed the spares, wrote and checked the hand-off, ran
the whole sign-off and the project's own checks. The routed DEF and the spare list equal those of full-8 byte for
byte, and the record check found every figure of ``runs/signoff.csv``::

  spare_list: 1348 spare cells of 7_eco.odb in build/hre/handoff/hre_spares.tsv
  hand-off in build/hre/handoff, every check passed
  OPEN  mutants      1 of 2 items passed, 658 s
  PASS  drc          3 of 3 items passed, 1503 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN hre (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
  scan_shift: PASS 8 chains, 5708 scan flops, lengths 713 to 714 (from build/hre/scan_chains.txt), 64 bits through
  each, only spare flops off the chains
  idle_power: PASS idle standard-cell power 3.505 mW is 5.8% of the workload's 59.922 mW at the slow corner
  (target 15%), 6.0% at typical, all 6 clock gates closed in idle, the 9 RAMs excluded
  pass  every register has a whole spare group within 150 um (5708 registers, worst 144.9 um, 0 beyond)
  CHECK PASS

The release run followed in the same clone, ``signoff run signoff/hre.toml --release -j 12`` (release-5, 9
minutes), and failed on the mutant bar alone, as release-4 did::

  FAIL  mutants      1 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  SIGNOFF FAIL hre (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The mutant bar was missed on the same RTL after three attempts (run record eco1-3) and stays in ``signoff/pending``
with its figure and cause. For a target missed so ("Hairstreak-HRE requirements", Verification and sign-off),
release 2.0 goes out from commit 0c101fe and this routed layout, not signed off, as release 1.1 did.

Release 1.1 against release 2.0
-------------------------------

=========================================  =====================  =====================
Figure                                     1.1 (full-7)           2.0 (full-8)
=========================================  =====================  =====================
setup slack, slow (ns)                     +0.663                 +0.312
hold slack, fast (ns)                      +0.117                 +0.127
clk_core insertion, clock report (ns)      2.539                  2.451
clk_core skew, clock report (ns)           0.407                  0.398
idle power, slow                           6.0%                   5.8%
IR drop, slow                              0.135% (1.46 mV)       0.162% (1.75 mV)
power, workload at slow (mW)               100.5                  102.5
utilization over the L                     51.77%                 52.48%
cells, synthesis                           43,959                 43,959
cell area, without fill and RAMs (um2)     807,780                829,950
spare cells, area with ties (um2)          none                   1,348, 16,143
scan chains                                712 to 713, 8 flops    713 to 714, every
                                           off the chains         functional flop
DRC, LVS                                   clean, clean           clean, clean
mutants caught                             25 of 30               25 of 30
=========================================  =====================  =====================

The setup slack of 2.0 is half that of 1.1. Both are met, and the paths that bind are the H5 clear data and the
H3 RAM reads, which 1.0's layout met with 0.74 ns (run record route-11). Insertion has 0.249 ns of margin, more
than 1.0's 0.16 ns.
