release-6: clean-checkout sign-off and release run of release 2.1
=================================================================

A fresh clone of commit a6e4d6e, with no build folder, ran ``make signoff THREADS=8`` in 57 minutes (run full-12).
It synthesized and laid out release 2.0, made the change in metal of release 2.1 on that layout, wrote and checked
both hand-offs, ran the whole sign-off and the project's own checks on the 2.0 layout, then the sign-off of
``signoff/hre_eco2.toml`` and the own checks on the 2.1 layout. The routed DEFs of both releases equal those of
full-8 and full-11 byte for byte, and the record check found every figure of ``runs/signoff.csv`` for both.

Release 2.0 gave its verdict as before, open on the mutant bar alone (25 of 30 against 26)::

  OPEN  mutants      1 of 2 items passed, 608 s
  PASS  drc          3 of 3 items passed, 1345 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF OPEN hre (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Release 2.1 passed every check that applies::

  PASS  equiv        6 of 6 items passed, 173 s
  PASS  frozen       10 of 10 items passed, 207 s
  PASS  mutants      2 of 2 items passed, 578 s
  PASS  drc          3 of 3 items passed, 1425 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hre_eco2: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks passed on both layouts. On 2.1::

  scan_shift: PASS 8 chains, 5709 scan flops, lengths 713 to 714 (from build/eco2/scan_chains.txt), 64 bits through
  each, only spare flops off the chains
  idle_power: PASS idle standard-cell power 3.521 mW is 5.9% of the workload's 59.944 mW at the slow corner
  (target 15%), 6.0% at typical, all 6 clock gates closed in idle, the 9 RAMs excluded
  xprop: PASS netlist, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 832 times, none unknown
  tm2_spacing: PASS 0 violations of 5 um beside lines over 5 um wide with runs over 50 um, 0 TopMetal2 shapes in hre
  spare_seq_03_flop_0/CLK: late 2.330 ns, early 2.072 ns, leaf net clknet_leaf_2_clk_core_root with 7 sinks
  info  spares left: 167 of 5709 registers have no whole group within 150 um, the others one within 149.6 um
  gds_layers: PASS 34 layers of 7_eco.gds and 8_eco2.gds compared in 64 s, 9 differ, metal and via only
  CHECK PASS

Each hand-off and own check was also seen to fail on its broken copy in the same run, the mask comparison on a copy
with one GatPoly square added.

The release run on the same build, ``signoff run signoff/hre_eco2.toml --release`` (release-6, 9.4 minutes), gave
SIGNOFF PASS. DRC ran without the kit's extra rules, which a release of over 10,000 cells leaves out::

  PASS  frozen       10 of 10 items passed, 153 s
  PASS  drc          3 of 3 items passed, 502 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 562 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hre_eco2: 31 passed; not applicable: rebuilt, levels, faults

Release 2.1 is therefore signed off at commit a6e4d6e. Release 2.0 is not, for the mutant bar alone, as before.

Not checked
-----------

The release run's DRC left out the kit's extra rules, and no DRC ran the density rules. The GDS files of the clean
checkout differ from those of full-11 in their header's date alone, which was not compared apart from the
hand-off's mask comparison against 2.0.
