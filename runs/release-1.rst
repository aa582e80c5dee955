release-1: make signoff from a clean checkout, and the release run
==================================================================

Release 1.0 is decided on commit b5248a4. A fresh clone of it, with no build folder, ran ``make signoff
THREADS=8`` in 31.8 minutes (full-4). It built every result from the committed files: synthesis, the layout to
the ECO stage, the views and their checks, the IR feed points, the whole sign-off and the project's own checks.
The routed DEF equals, byte for byte, the one that full-3 signed off, and ``signoff/hre.power.toml`` came out
unchanged::

  hand-off in build/hre/handoff, every check passed
  PASS  mutants      2 of 2 items passed, 638 s
  PASS  drc          3 of 3 items passed, 1579 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults
  scan_shift: PASS 8 chains, 5700 scan flops, lengths 712 to 713 (from build/hre/scan_chains.txt), 64 bits through each
  xprop: PASS netlist, 8 control outputs over 63.2 us and four resets, dem_valid pulsed 872 times, none unknown
  idle_power: PASS idle standard-cell power 3.452 mW is 6.0% of the workload's 57.292 mW at the slow corner (target 15%), 6.1% at typical, all 6 clock gates closed in idle, the 9 RAMs excluded
  tm2_spacing: PASS 0 violations of 5 um beside lines over 5 um wide with runs over 50 um, 0 TopMetal2 shapes in hre
  CHECK PASS

The release run followed in the same clone, ``signoff run signoff/hre.toml --release`` on 14 cores in 7.6
minutes, with the release bars, under which nothing may be open and extra benches do not count. It passed every
check it has, and ran the kit's DRC deck without its extra rules, which a release of over 10,000 cells leaves out::

  PASS  mutants      2 of 2 items passed, 258 s
  PASS  drc          3 of 3 items passed, 452 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hre: 30 passed; not applicable: frozen, rebuilt, levels, faults

=====================================  ==============  ==============
Figure                                 full-4          release-1
=====================================  ==============  ==============
checks passed                          30              30
setup slack (ns)                       +0.663          +0.663
hold slack (ns)                        +0.117          +0.117
power at slow (mW)                     99.6            99.6
IR drop, worst rail                    0.135%          0.135%
mutants caught                         26 of 30        26 of 30
control mutants caught                 18 of 20        18 of 20
=====================================  ==============  ==============

Both runs read the figures of ``runs/signoff.csv`` (recorded by full-3) within 2%, so the record check passed.
The commits after b5248a4 change only ``doc/``, ``runs/`` and ``README.rst``.

Resets run
----------

The testbench's resets run, with the checks of the other runs, covers each reset at its minimum length from a
random start, in each core-cycle offset of every transfer between clocks:

.. list-table:: Resets applied, by the core-cycle offsets of each transfer (offsets in the transfer)
   :header-rows: 1

   * - Reset
     - FIFO word (8)
     - FIFO enable (48)
     - register write (48)
     - status snapshot (32)
     - first access after the release
   * - ``rst_core_n``
     - 8
     - 48
     - 48
     - 48
     - first snapshot, to the exact clk_ring edge
   * - ``rst_adc_n``
     - 8
     - 48
     - 48
     - 32
     - first FIFO entry, at the 6th clk_adc edge
   * - ``rst_ring_n``
     - 8
     - 48
     - 48
     - 32
     - frame at the 3rd clk_ring edge, a byte at the 2nd edge ignored
   * - all together
     - 8
     - 48
     - 48
     - 32
     - ring side exact

The first ADC word after a core reset, alone or with the others, is checked through its latency and value
(the start checks of idle_cycles, core_reset and saturation_delay), not against one exact clk_adc edge.

Not checked
-----------

DRC ran without the kit's density rules, and without its extra rules in the release run; the RAMs are the kit's
black boxes in DRC and LVS. The scan description was not loaded into an ATPG tool, since none is installed; its
check walks the netlist's chains instead.
