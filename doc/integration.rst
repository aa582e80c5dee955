================================
Hairstreak-HRE integration notes
================================

``hre`` is handed to the top level as one hardened partition, an L-shaped
block with nine SRAMs, signal routing on Metal1 to Metal5, its supply grid
up to TopMetal1 and nothing on TopMetal2. These notes give what the top
level needs to place it, feed it, time against it, test it and change it
later in metal.

``make handoff`` writes the views of release 2.0 (``VIEW_LAYOUT``, by
default ``build/hre/7_eco.odb``) into ``build/hre/handoff``, then those of
release 2.1, the 2.0 layout changed in metal, into ``build/eco2/handoff``,
and checks each of them against its layout, failing if a check fails. The
section Release 2.1 gives what the metal change moved, with figures from
its hand-off. The other figures quoted here are those of release 2.0. They
come from the layout of commit 0c101fe, from the ``make handoff`` run on
that layout and from the whole sign-off run full-8 of it, which the
clean-checkout run full-9 repeated byte for byte, and each table names its
source. After any later change of the layout, the files that
``make handoff`` writes hold the current figures: the ``set ..._arrival``
lines of the constraints, the trunk reports, the spare-cell list and the
reports in ``handoff/reports``.

Release 2.1
===========

Release 2.1 is release 2.0 changed in metal alone ("Hairstreak-HRE
specification", Release 2.1). It adds STATUS bit 5, ``clipped``, which
shows that an output was saturated, and the register REVISION at address
0x0A, which reads 1. The change takes 17 of the 2.0 spare cells into use and
routes 53 nets again. No cell is added, removed, moved or resized. Release
2.1 is signed off: the clean-checkout ``make signoff`` of commit a6e4d6e
and the release run on its build both gave SIGNOFF PASS on the ECO's own
configuration (runs full-12 and release-6), and the figures below come from
the hand-off of that layout.

For the top level nothing changes at the boundary. The pins, their order
and shapes, the outline, the notch, the obstructions, the supply shapes,
the clocks, the modes and the port budgets are those of release 2.0, and
the 2.1 LEF equals the 2.0 LEF line for line, antenna figures included
(compared with ``diff``). Every base layer is
that of 2.0: the mask comparison of the two GDS files
(``hre_mask_layers.tsv``, written and checked by ``make handoff``) finds
differences on Metal1 to Metal5 and Via1 to Via4 alone, so the revision
needs new masks for those nine layers and reuses every other. TopVia1,
TopMetal1, TopVia2 and TopMetal2 are unchanged. Fill over the block must be
made again on the changed metal layers (see Metal fill and density).

The netlist, the STIL description, the timing model of each corner, the
SPEF and the GDS are new and replace the 2.0 files together. The
constraints keep their budgets and state new mean arrivals, which move by
1.1 ps at most. Against 2.0 no port figure of the block moves by more than
14.4 ps at the slow corner, 8.1 ps at typical and 4.6 ps at fast, all on
the clock-to-output of ``dem_i[8]``. Each 2.1 model matches the routed 2.1
block within 2.5 ps at the slow corner, 1.0 ps at typical and 1.2 ps at
fast (``reports/model_CORNER.txt``). A top level timed with the 2.0 views
therefore keeps its margins within those figures, and the 2.1 views should
still replace them.

.. list-table:: Mean clock arrivals in the hand-off constraints (ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - clk_core, 2.0
     - clk_core, 2.1
     - clk_ring, 2.0
     - clk_ring, 2.1
   * - slow
     - 2.1536
     - 2.1547
     - 0.7083
     - 0.7082
   * - typ
     - 1.3470
     - 1.3476
     - 0.4444
     - 0.4443
   * - fast
     - 0.9050
     - 0.9054
     - 0.2986
     - 0.2986

The clk_core trunk keeps its insertion delay of 2.451 ns and its skew of
0.398 ns at the slow corner (clock report). The new register is one more
sink on an ungated clk_core leaf, at 2.330 ns.

The spare flop taken into use joins chain 7 between two registers of the
sequencer on the same clk_core leaf, so chain 7 holds 714 flops where it
held 713, and chains 0, 2, 4, 6 and 7 hold 714 and chains 1, 3 and 5 hold 713
(5,709 in all). Test patterns must be generated again from the 2.1 netlist
and STIL file. The lockup latches are those of 2.0.

``hre_spares_used.tsv`` lists the 17 spares in use with the nets on their
inputs and what their outputs drive, and ``hre_spares_left.tsv`` the 1,331
left for the next change. ``hre_spares.tsv`` still lists all 1,348, since
every one keeps its cell and place. Of the spares left, two kinds of the seq
region fall below the planned count (14 o21ai of 15, 4 a21oi of 5), and 167
registers no longer have a whole group within 150 um (floorplan check).

Firmware finds the new bit by reading REVISION (0 on 2.0 and earlier, 1 on
2.1) and clears it by writing CTRL with its current value, which changes no
setting and keeps the stream going. A read of STATUS whose byte 1 is sampled
11 clk_ring periods or more after byte 5 of that write shows the clear
("Hairstreak-HRE interface", Clipped outputs).

Release 2.0
===========

Release 2.0 has the function of release 1.1, laid out anew through the
whole flow from its own RTL ("Hairstreak-HRE specification", Release 2.0).
Every functional flop is now on a scan chain, and the layout carries spare
cells for later changes in metal alone.

Nothing changes at the boundary. The pins, their order and shapes, the
outline, the notch, the obstructions, the supply shapes, the clocks, the
modes and the port budgets are those of release 1.0. We compared the 2.0
LEF with that of 1.1 line by line. Leaving out the pins' ``ANTENNA*``
lines, the two files hold the same 1,774 lines. The antenna lines (924 in
1.1, 860 in 2.0) differ at 125 of the 145 signal pins, because they
describe the wiring and the cells behind each pin, which the new layout
built afresh. The metal and cut areas and their ratios change at 121 pins.
The gate area changes at 11 inputs, where repair left a buffer of the other
size (``sg13g2_buf_1`` or ``sg13g2_buf_2``, 0.1807 or 0.2132 um2) next to
the pin, and the diffusion area of every output stays as it was. The LEF
should be replaced with the other views, so that the top level's antenna
check sees the new figures.

The netlist, the STIL description, the timing model of each corner, the
SPEF and the GDS are new and must replace the 1.1 files together, since
each describes the new layout. The constraints keep their budgets but state
new mean arrivals, and the spare-cell list ``hre_spares.tsv`` is a new
file.

Every functional flop, 5,708 in all, now lies on one of the eight chains,
the eight flops of the stream age (``u_out.age_q``, on chain 7) included.
Chains 0, 2, 4 and 6 hold 714 flops and chains 1, 3, 5 and 7 hold 713,
where release 1.1 had 713 and 712 with the stream age on no chain. The
chains were stitched anew on the new placement, so the cells of each chain
and their order differ from 1.1, and test patterns must be generated again
from the new netlist and STIL file. Each chain keeps its number of lockup
latches (see Scan access).

Timing against 1.1
------------------

Each 2.0 model matches the routed 2.0 block within 2.5 ps (see Timing
model). Against 1.1 the port figures move by up to half a nanosecond,
because the logic and wires between the pins and their registers were
placed and repaired again. The first table gives the worst figure of each
group at the slow corner in both releases, and the second the largest
change at any one port, 2.0 less 1.1, with that port. Both come from the
block's side of the model checks (``handoff_checks/model_CORNER.block.tsv``
of the release 1.1 hand-off and of the 2.0 hand-off).

.. list-table:: Worst figure of each group, slow corner (ns)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - Check
     - 1.1
     - 2.0
   * - ``adc_``
     - setup
     - 2.495 (``adc_data[20]``)
     - 2.681 (``adc_data[67]``)
   * - ``adc_``
     - hold
     - 0.305 (``adc_data[14]``)
     - 0.133 (``adc_data[59]``)
   * - ``ring_in_``
     - setup
     - 2.459 (``ring_in_valid``)
     - 2.270 (``ring_in_valid``)
   * - ``ring_in_``
     - hold
     - 0.029 (``ring_in_data[2]``)
     - 0.033 (``ring_in_data[0]``)
   * - ``dem_``
     - clock-to-out, max
     - 3.549 (``dem_q[13]``)
     - 3.679 (``dem_i[5]``)
   * - ``dem_``
     - clock-to-out, min
     - 2.953 (``dem_q[0]``)
     - 2.789 (``dem_i[9]``)
   * - ``ring_out_``
     - clock-to-out, max
     - 2.453 (``ring_out_data[1]``)
     - 2.381 (``ring_out_data[1]``)
   * - ``ring_out_``
     - clock-to-out, min
     - 1.997 (``ring_out_data[3]``)
     - 1.963 (``ring_out_valid``)

.. list-table:: Largest change at one port, 2.0 less 1.1 (ns)
   :header-rows: 1
   :widths: 13 19 23 23 22

   * - Ports
     - Check
     - slow
     - typical
     - fast
   * - ``adc_``
     - setup
     - +0.492 (``adc_data[8]``)
     - +0.297 (``adc_data[8]``)
     - +0.183 (``adc_data[8]``)
   * - ``adc_``
     - hold
     - -0.241 (``adc_data[31]``)
     - -0.142 (``adc_data[31]``)
     - -0.083 (``adc_data[31]``)
   * - ``ring_in_``
     - setup
     - -0.188 (``ring_in_valid``)
     - -0.123 (``ring_in_valid``)
     - -0.090 (``ring_in_valid``)
   * - ``ring_in_``
     - hold
     - +0.116 (``ring_in_data[4]``)
     - +0.064 (``ring_in_data[4]``)
     - +0.035 (``ring_in_data[4]``)
   * - ``dem_``
     - clock-to-out, max
     - -0.269 (``dem_q[7]``)
     - -0.160 (``dem_i[9]``)
     - -0.099 (``dem_i[9]``)
   * - ``dem_``
     - clock-to-out, min
     - -0.220 (``dem_i[9]``)
     - -0.133 (``dem_i[9]``)
     - -0.081 (``dem_i[9]``)
   * - ``ring_out_``
     - clock-to-out, max
     - -0.172 (``ring_out_valid``)
     - -0.095 (``ring_out_valid``)
     - -0.052 (``ring_out_valid``)
   * - ``ring_out_``
     - clock-to-out, min
     - -0.137 (``ring_out_valid``)
     - -0.074 (``ring_out_valid``)
     - -0.041 (``ring_out_valid``)

The mean clock arrivals, from which the ``dem_``, ``ring_`` and scan budgets
count, moved too. The table gives the ``set ..._arrival`` lines of the
hand-off constraints of both releases.

.. list-table:: Mean arrivals, 1.1 and 2.0 (``set ..._arrival`` lines, ns)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - slow
     - typical
     - fast
   * - clk_core
     - 2.2475 to 2.1536 (-0.094)
     - 1.4035 to 1.3470 (-0.057)
     - 0.9421 to 0.9050 (-0.037)
   * - clk_ring
     - 0.7107 to 0.7083 (-0.002)
     - 0.4458 to 0.4444 (-0.001)
     - 0.2995 to 0.2986 (-0.001)
   * - scan_clk (shift)
     - 2.6676 to 2.5963 (-0.071)
     - 1.6307 to 1.5874 (-0.043)
     - 1.0628 to 1.0344 (-0.028)

A top level balanced to the 1.1 views must therefore move its clocks. The
demodulator's registers must take clk_core 94 ps sooner after our clk_core
pin at the slow corner (57 ps at typical, 37 ps at fast), and the test
controller must take scan_clk 71 ps sooner (43 and 28 ps). The ring's
neighbours move by 2 ps at most. The top level's timing must then be run
again with the 2.0 models, constraints and SPEF. The trunk report keeps its
six gates and its 4,839 clk_core pins, because the spare flops are off the
tree, and its latest late arrival at the slow corner falls from 2.455 to
2.367 ns.

Spare cells
-----------

The layout carries 1,348 spare cells in 72 groups for later changes in
metal alone ("Hairstreak-HRE specification", Spare cells). Of these, 1,027
are logic cells, flops, clock leaf buffers and antenna diodes, and 321 are
their tie cells. ``hre_spares.tsv`` lists every one of them with its
instance name, cell, region and the lower-left corner of its place in um,
one row for each cell, as the final layout holds them.

.. list-table:: Spare cells by region (commit 0c101fe, ``hre_spares.tsv``)
   :header-rows: 1
   :widths: 28 12 18 14 28

   * - Region
     - Name
     - Groups
     - Spares
     - Tie cells
   * - H5 canceller
     - ``h5``
     - 27
     - 324
     - 108
   * - H3 canceller
     - ``h3``
     - 22
     - 264
     - 88
   * - Front end
     - ``fe``
     - 10
     - 170
     - 50
   * - Output and monitor
     - ``out``
     - 8
     - 144
     - 40
   * - Sequencer and ring
     - ``seq``
     - 5
     - 125
     - 35

Every spare input is tied through a tie cell of the spare's own group, and
every spare output is left open. The 77 spare flops
(``sg13g2_sdfrbpq_1``) have ``CLK``, ``D``, ``SCD`` and ``SCE`` tied low
and ``RESET_B`` tied high, so no spare is on a clock tree or a scan chain
and none holds state that matters. We checked this in the 2.0 netlist,
where each of the 2,179 spare input pins is driven by a tie cell of its own
group and no spare output has a load. The STIL check also fails when a
spare is on a chain. Whoever makes the next metal change starts from this
list and from the rules of the specification's Spare cells section. Such a
change renews the netlist, the GDS, the SPEF and the timing models, and the
STIL file when it takes a spare flop into use, while the base layers and
the pins stay as they are.

Sign-off
--------

Release 2.0 is not signed off, like release 1.1, and for the same reason
alone. Sign-off run full-8 on the layout of commit 0c101fe gave the verdict
OPEN with one open item, the testbench's mutant bar. It caught 25 of 30
mutants against a bar of 85%, which needs 26, with the same five survivors
as on release 1.1, and 18 of 20 control mutants (bar 70%). Every other
check that applies passed, among them timing in both modes at all three
corners, power, IR drop, DRC, LVS, antennas and the clock and electrical
checks. The hand-off checks below passed on the same layout.

Release 1.1
===========

Release 1.0 (commit b5248a4) is signed off. Release 1.1 (commit a343335)
changed which slots raise ``dem_valid`` by an ECO on the routed 1.0 layout
and was released without sign-off, for the same mutant bar. Its pins,
outline, LEF and STIL file were those of 1.0, its netlist, Liberty, SPEF
and GDS were new, and a top level balanced to 1.0 needed no change for it.
Its ECO stage is retired, so the views of both earlier releases are rebuilt
by ``make handoff`` at commit a343335.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``hre.gds``
     - the routed block, merged with the cells' and RAMs' GDS
   * - ``hre.lef``
     - the abstract with the L outline, pins and obstructions (see Outline
       and Pins)
   * - ``hre.v``
     - the final netlist, with the scan chains stitched and the spare cells
   * - ``hre_scan.stil``
     - the scan chains and the shift-mode settings (see Scan access)
   * - ``hre_slow.lib``, ``hre_typ.lib``, ``hre_fast.lib``
     - timing models, one cell ``hre`` each, functional mode
   * - ``hre_slow.spef``, ``hre_typ.spef``, ``hre_fast.spef``
     - parasitics of the routed block (the slow and fast files are
       estimates, see Parasitics)
   * - ``hre_func_CORNER.sdc``, ``hre_shift_CORNER.sdc``
     - the block's constraints for each mode and corner, self-contained
   * - ``hre_trunk_slow.txt``, ``hre_trunk_fast.txt``
     - the clk_core trunk report
   * - ``hre_spares.tsv``
     - the spare cells for later metal changes, with instance, cell,
       region and lower-left corner in um (see Spare cells)
   * - ``reports/``
     - results of the checks (model comparison of each corner, pins by
       edge, scan chains, GDS outline)

The corners are the kit's: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C, the RAMs at -55 C). Each corner's model, parasitics and
constraints are written in a layout-tool session of their own, because with
several corners loaded the fast model takes the slow clock-to-output and
hides hold misses at the top.

Outline
=======

The block is an L. Its bounding box is 2,918.16 x 1,459.08 um, with the
south-west quarter (1,459.08 x 729.54 um) notched out for the ADC bank and
the harmonic mixers, so the L covers 3,193,372 um2 (``reports/lef.txt``) and
its core, inside a 7.56 um margin, 3,143,299 um2. The outline is fixed and
does not follow the netlist, so a change of the block's logic leaves its
size and notch where the top level has planned them. The LEF draws the L
as a polygon on the OVERLAP layer and leaves the notch open. Every layer
that the block uses, Metal1 to TopMetal1, is obstructed over the whole L
except for 0.5 um round each pin, so that the top level's wires can end on
the pins from outside. There is no obstruction, pin or shape on TopMetal2.

Two details of the GDS need care in the notch:

- The standard cells in the first column east of the notch draw their
  NWell 0.12 um across the notch's east edge (46.5 um2 along its length,
  ``reports/gds.txt``), as the kit's cells draw NWell up to 0.39 um past
  their boundary. Keep the ADC bank's own NWell the kit's NWell spacing
  away from that line.
- The GDS outline marker (layer 189/4, from the layout's die area) is the
  bounding box, notch included. The L is given by the LEF alone.

Nothing else of the block lies in the notch. In the block's own layout the
notch is a blockage on every layer, cut back by 0.5 um beside the ADC pins,
so that the wires to those pins end on the notch's edge.

Pins
====

Signal pins are 0.2 um wide and 1 um deep, inside the L and touching its
edge. Positions are measured along the edge from its west or south end
(commit 0c101fe, ``reports/lef.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 10 30

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``adc_data[71:48]`` (H5 reference)
     - notch, north edge
     - Metal2
     - x = 1,291.20 to 1,428.96
   * - ``clk_adc``, ``rst_adc_n``, ``adc_valid``, ``adc_data[47:0]``
     - notch, east edge
     - Metal3
     - y = 399.42 to 699.72
   * - ``dem_valid``, ``dem_i``, ``dem_q``
     - east edge, below the H3 RAMs
     - Metal3
     - y = 157.50 to 325.50
   * - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``
     - north edge, east of the H5 RAMs
     - Metal2
     - x = 1,523.52 to 1,637.28
   * - ``clk_core``, ``rst_core_n``
     - south edge, west end by the notch
     - Metal2
     - x = 1,478.88 to 1,485.12
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south edge
     - Metal2
     - x = 1,519.20 to 1,627.20

The four clock ports are marked ``USE CLOCK`` in the LEF. Every input
carries its antenna gate area and every output its diffusion area there.

Power
=====

VDD and VSS pins are the block's vertical TopMetal1 straps (38 VDD and 60 VSS
shapes in the LEF, some VSS straps being drawn in pieces). TopMetal2 over the
whole block belongs to the top level. The static IR drop of 2% per rail is
shared between the levels, because their drops add. The block keeps within
1.5% from its TopMetal1 pins, and the top level must keep its own drop to
those pins within 0.5% (5.4 mV at 1.08 V).

The block's IR analysis feeds each rail only where the top level's
horizontal TopMetal2 straps cross our TopMetal1 straps. It assumes these
straps, measured from the block's lower-left corner:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Rail
     - Width
     - Pitch
     - Centre lines
   * - VDD
     - 10 um
     - 100 um
     - ``y = 25 + 100k`` um
   * - VSS
     - 10 um
     - 100 um
     - ``y = 75 + 100k`` um

That gives 418 VDD and 410 VSS feed points on the layout of commit 0c101fe
(``signoff/hre.power.toml``). With them, sign-off run full-8 found a drop
of 0.155% (1.68 mV) on VDD and 0.162% (1.75 mV) on VSS at the slow corner.
The top level's grid must feed at least those points, with TopMetal2 vias
onto our straps at each crossing. The drop rests on the block's power in
the testbench's sustained workload at the slow corner, 102.5 mW, of which
45.4 mW is in the RAMs (full-8 power). That activity comes from a
simulation without cell delays, so glitch power is not included.

Clocks
======

clk_adc must be exactly 8 periods of clk_core from the same reference,
because the FIFO depth relies on equal rates. The two may have any phase.
clk_ring is asynchronous. The ADC bank may hold ``adc_valid`` low for any
number of clk_adc cycles while the front end runs. Such a gap keeps the
latency. A gap of ``g`` words appears at the demodulator as ``g`` missing
``dem_valid`` pulses ``D`` slots after it, with ``dem_i`` and ``dem_q``
held through them, and it restarts the cancellers' counts
("Hairstreak-HRE interface", ADC input).

The ``dem_``, ``ring_`` and functional ``scan_`` budgets count from the
block's mean clock arrival at its registers (RAMs, clock gates and lockup
latches left out), and the ``adc_`` budgets from the clk_adc pin. The top
level must balance its receiving clock to that mean. The demodulator's
registers must take clk_core exactly the mean arrival later than our
clk_core pin does, at every corner. In a tree builder that is our clk_core
pin as a sink with that insertion delay, and after the tree it can be
checked from the top's arrivals at both. The ring's neighbours are balanced
to the clk_ring figure in the same way, and the test controller to the
scan_clk figure while shifting.

.. list-table:: Mean arrivals from our clock pins (commit 0c101fe, ``set ..._arrival`` lines, ns)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - slow
     - typical
     - fast
   * - clk_core
     - 2.154
     - 1.347
     - 0.905
   * - clk_ring
     - 0.708
     - 0.444
     - 0.299
   * - scan_clk (shift)
     - 2.596
     - 1.587
     - 1.034

The figures count from a sharp edge at our pin. A slower edge adds to the
port buffer's delay, as the models' clock-tree tables show. The block's own
sign-off drove each clock port with ``sg13g2_buf_4``, so its figure counts
that buffer too (2.266 ns for clk_core at the slow corner in run full-8).

For the demodulator, the budget then means that ``dem_valid``, ``dem_i``
and ``dem_q`` are valid 3.4 ns before the next clk_core edge at its
registers and change no earlier than that edge. The flops that drive the
``dem_`` pins are placed in a band beside those pins, which keeps their
paths to the pins short. For example, at the slow corner the latest
``dem_`` output (``dem_i[5]``) is 3.679 ns after the clk_core edge at our
pin, and the demodulator's next edge comes 7.518 + 2.154 ns after it,
which leaves 2.37 ns of slack after the 3.4 ns budget and the 0.22 ns
uncertainty. Sign-off run full-8, which takes the budget against the clock
pin of one register at the mean arrival, gives 2.565 ns on the same path.

Trunk report
------------

``hre_trunk_slow.txt`` and ``hre_trunk_fast.txt`` give the latency at each
of the six clock gates and the spread of arrivals within each region, from
our clk_core pin, with the corner's constraints and parasitics and 5%
derates. The limits are judged at the slow corner only.

.. list-table:: Trunk report (commit 0c101fe, ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - slow
     - fast
   * - gate CLK pins, late arrival (all six)
     - 0.78
     - 0.34
   * - gate GCLK pins, late arrival
     - 0.93 to 1.00 (``u_cg_out``)
     - 0.40 to 0.43
   * - spread of late arrivals within a region
     - 0.026 (``u_cg_fe``) to 0.217 (``u_cg_h5``)
     - 0.009 to 0.091
   * - insertion delay, latest late arrival
     - 2.367
     - 1.015
   * - skew with shared-path credit
     - 0.398
     - 0.186

The specification's insertion figure counts from the input of the driving
cell, as sign-off does. For this layout the flow's own clock report gives
2.451 ns of insertion delay against the 2.7 ns limit and 0.398 ns of skew
against 0.6 ns (``build/hre/clock_report.txt``).

Timing model
============

Each model is the block as one Liberty cell, written from the routed layout
with its extracted parasitics and that corner's functional constraints. It
holds setup and hold at every input, clock-to-output at every output with
a late and an early arc (the early arc carries ``sdf_cond : "1'b1"``), the
clock tree's latest and earliest path, and pin loads and limits. The
constraints that it is written from set no driving cell, because a driving
cell on a clock port would count into every arc. The delay tables are
written without the block's 5% derates, which the top level applies to the
instance as it does to its own cells. A top that derates nothing reads the
block's clock-to-output 5% short of its late figure.

The slow model also gives clk_core a ``minimum_period`` of 7.498 ns, 20 ps
under the 7.518 ns period (7.065 ns in release 1.1's model). A top level
that checks it passes, with that little margin. Sign-off itself times the
block's internal paths at 7.518 ns with the specification's uncertainty
and finds +0.312 ns of setup slack (run full-8).

``make handoff`` reads each model back in a top level of one cell, under
the same corner's hand-off constraints, and compares it port by port with
the routed block timed under those constraints and the corner's SPEF. The
check fails on any difference over 20 ps, and was seen to fail on a copy of
the slow model with one arc of ``dem_i[0]`` changed. Setup and hold are
given as the time that an input must arrive before, and stay after, the
clock edge at our pin, uncertainty included. Clock-to-output counts from
the same edge. Each row gives the worst figure of the group in the block,
the model's figure at the same port, and the largest difference at any one
port of the group, to 0.1 ps as the reports give them (commit 0c101fe,
``reports/model_CORNER.txt``).

.. list-table:: Slow corner (ns)
   :header-rows: 1
   :widths: 14 22 22 14 14 14

   * - Ports
     - Check
     - Worst at
     - Block
     - Model
     - Largest difference
   * - ``adc_``
     - setup
     - ``adc_data[67]``
     - 2.6811
     - 2.6811
     - 0.0000
   * - ``adc_``
     - hold
     - ``adc_data[59]``
     - 0.1331
     - 0.1331
     - 0.0000
   * - ``ring_in_``
     - setup
     - ``ring_in_valid``
     - 2.2702
     - 2.2702
     - 0.0000
   * - ``ring_in_``
     - hold
     - ``ring_in_data[0]``
     - 0.0332
     - 0.0332
     - 0.0000
   * - ``dem_``
     - clock-to-out, max
     - ``dem_i[5]``
     - 3.6785
     - 3.6788
     - +0.0005
   * - ``dem_``
     - clock-to-out, min
     - ``dem_i[9]``
     - 2.7889
     - 2.7865
     - -0.0025
   * - ``ring_out_``
     - clock-to-out, max
     - ``ring_out_data[1]``
     - 2.3806
     - 2.3813
     - +0.0007
   * - ``ring_out_``
     - clock-to-out, min
     - ``ring_out_valid``
     - 1.9630
     - 1.9629
     - -0.0018

.. list-table:: Typical corner (ns)
   :header-rows: 1
   :widths: 14 22 22 14 14 14

   * - Ports
     - Check
     - Worst at
     - Block
     - Model
     - Largest difference
   * - ``adc_``
     - setup
     - ``adc_data[67]``
     - 2.3172
     - 2.3172
     - 0.0000
   * - ``adc_``
     - hold
     - ``adc_data[46]``
     - 0.1151
     - 0.1151
     - 0.0000
   * - ``ring_in_``
     - setup
     - ``ring_in_valid``
     - 1.9441
     - 1.9441
     - 0.0000
   * - ``ring_in_``
     - hold
     - ``ring_in_data[0]``
     - 0.0458
     - 0.0458
     - 0.0000
   * - ``dem_``
     - clock-to-out, max
     - ``dem_i[5]``
     - 2.2825
     - 2.2825
     - +0.0002
   * - ``dem_``
     - clock-to-out, min
     - ``dem_i[9]``
     - 1.7382
     - 1.7382
     - -0.0007
   * - ``ring_out_``
     - clock-to-out, max
     - ``ring_out_data[1]``
     - 1.4705
     - 1.4709
     - +0.0004
   * - ``ring_out_``
     - clock-to-out, min
     - ``ring_out_valid``
     - 1.2177
     - 1.2176
     - -0.0010

.. list-table:: Fast corner (ns)
   :header-rows: 1
   :widths: 14 22 22 14 14 14

   * - Ports
     - Check
     - Worst at
     - Block
     - Model
     - Largest difference
   * - ``adc_``
     - setup
     - ``adc_data[49]``
     - 2.1179
     - 2.1179
     - 0.0000
   * - ``adc_``
     - hold
     - ``adc_data[46]``
     - 0.1062
     - 0.1062
     - 0.0000
   * - ``ring_in_``
     - setup
     - ``ring_in_valid``
     - 1.7630
     - 1.7630
     - 0.0000
   * - ``ring_in_``
     - hold
     - ``ring_in_data[0]``
     - 0.0571
     - 0.0571
     - 0.0000
   * - ``dem_``
     - clock-to-out, max
     - ``dem_i[5]``
     - 1.4979
     - 1.4980
     - +0.0004
   * - ``dem_``
     - clock-to-out, min
     - ``dem_q[1]``
     - 1.1540
     - 1.1540
     - -0.0012
   * - ``ring_out_``
     - clock-to-out, max
     - ``ring_out_data[1]``
     - 0.9616
     - 0.9620
     - +0.0005
   * - ``ring_out_``
     - clock-to-out, min
     - ``ring_out_valid``
     - 0.8058
     - 0.8057
     - -0.0006

No difference reaches 20 ps. The largest is 2.5 ps, at ``dem_q[3]`` on its
early clock-to-output at the slow corner. At the slow corner the ADC data
bits ask for 2.25 to 2.68 ns of setup and ``adc_valid`` for 2.46 ns. The
FIFO stores ``adc_valid`` with each word and takes an entry in every
clk_adc cycle, so its path is like that of a data bit.

The models hold the functional mode only. Shift-mode timing at the top
level uses the shift constraints and the scan_clk figures above, or the
netlist with the SPEF.

Constraints
===========

``hre_func_CORNER.sdc`` and ``hre_shift_CORNER.sdc`` hold the block's
constraints as sign-off read them, with three changes. They source no
file. Each states the mean arrivals of its corner (``set clk_core_arrival
2.1536``) and writes every budget that counts from a mean against the clock
edge at our pin, so an input delay becomes the budget plus the mean and an
output delay the budget less it. They set no driving cells. And they come
in one file for each corner, because the means differ by corner. An example
from ``hre_func_slow.sdc``::

  set_output_delay -max [expr {3.4 - $clk_core_arrival}] -clock clk_core $dem_outputs

Once the top level's tree is built, set ``::clock_tree_built`` to 1 before
reading them, so that they propagate the clocks. Clocks, case analysis,
loads, derates, the reset bounds and the crossing exceptions with their
reasons are as in the block's own files. In the top level they apply to
our ports where the top's ports carry the same names (as in the model
check), and otherwise they state the budgets that the block was closed to.
Between releases 1.1 and 2.0 only the ``set ..._arrival`` lines and the
name of the layout in the second line changed.

Parasitics
==========

The kit gives two sets of extraction rules. The reference set, which the
kit's flow and sign-off use, has a nominal file only
(``IHP_rcx_patterns.rules``). The other set, derived from another
extractor, has min, nominal and max files (``ihp-sg13g2.*.magic.rules``).
On the routed database of commit 0c101fe it gives 934, 1,063 and 1,185 pF
of wire capacitance against the reference set's 414.4 pF (each file with
the same extraction as the views, summed over the nets of the SPEF). That
set is calibrated about 2.6 times higher than the reference one, and timed
with its max file the layout of run route-5 missed setup by 4.9 ns, so we
do not take its files as they are. Its own spread, 0.879 and 1.115 times
its nominal, is the spread of sign-off's corners (0.88 and 1.12), so we
scale the reference extraction by those factors. The scaled files remain
estimates, because the spread of each net can differ from that of the
total.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Corner
     - How the file is made
   * - typical
     - extracted from the routed layout with the kit's nominal rules
   * - slow
     - the nominal extraction with every capacitance scaled by 1.12
       (``*C_UNIT 1.12 PF``), as sign-off takes the corner, an estimate
   * - fast
     - the nominal extraction with every capacitance scaled by 0.88
       (``*C_UNIT 0.88 PF``), an estimate

Each file's second line says how it was made, and the scaled ones begin
that line with ESTIMATE. Resistance is the nominal one at every corner.
Our extraction has 3.5% more wire capacitance than sign-off's (414.4
against 400.4 pF at nominal, the sum over ``hre_typ.spef`` and full-8's
``wire_capacitance`` figure). The same rule file applied to the routed DEF
gives sign-off's 400.4 pF, so the difference lies in how the two
extractions read the layout and not in the rules. We have not traced it
further. The model check fails if a driven net has no parasitics in a file
or if a scaled file is not marked.

Resets
======

Each reset is active low, asserted asynchronously and released through a
synchronizer in its own domain. Every clock named below must run while its
reset is held, because the length counts its edges.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Reset
     - Clocks that must see it
     - Minimum length
   * - ``rst_core_n``
     - clk_core, clk_adc, clk_ring
     - 240.6 ns (4 clk_adc periods)
   * - ``rst_adc_n``
     - clk_adc, clk_core
     - 240.6 ns
   * - ``rst_ring_n``
     - clk_ring, clk_core
     - 200 ns (4 clk_ring periods)

No release order is required. When resets overlap, the block behaves as for
each of them, and the last release starts the slowest sequence. At power-up
the top level holds all three together for 240.6 ns with the clocks
running and may release them in any order. The ring serves frames from the
third clk_ring edge after ``rst_ring_n`` rises, and the core clears its
coefficient and delay-line RAMs for 1.92 us after ``rst_core_n`` rises and
then applies the settings that the ring resends. A reset of the ring alone
returns every register to its reset value and stops the block.

Scan access
===========

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Mode
     - ``scan_mode``, ``scan_en``
     - Behaviour
   * - ``func``
     - 0, 0
     - normal operation on clk_core, clk_adc and clk_ring
   * - ``shift``
     - 1, 1
     - scan_clk (25 MHz) clocks every flop through the clock muxes, every
       clock gate is held open, and the eight chains shift from
       ``scan_in[7:0]`` to ``scan_out[7:0]``

In shift the reset synchronizers pass the raw reset ports, so the top level
holds ``rst_core_n``, ``rst_adc_n`` and ``rst_ring_n`` high while shifting.
The functional clocks may stop. Only these two modes are constrained, so a
capture on scan_clk with ``scan_en`` low is not timed.

``hre_scan.stil`` describes the chains in IEEE 1450 (STIL), the form that
ATPG tools and testers load. A DEF scan section would carry the chains but
not the shift-mode settings or the clock waveform. The file holds the
signals, the eight chains with their length and their cells in order from
``scan_in`` to ``scan_out``, a 40 ns shift cycle (inputs at 0 ns, scan_out
strobed at 10 ns, scan_clk rising at 20 ns), a ``test_setup`` macro and the
``load_unload`` procedure with ``scan_mode`` and ``scan_en`` at 1, the
resets at 1 and the functional clocks at 0. Cell names are the netlist's
instance names, which are escaped identifiers in ``hre.v``.

Chains 0, 2, 4 and 6 hold 714 flops and chains 1, 3, 5 and 7 hold 713
(5,708 in all, ``reports/scan_chains.txt``), which is every functional flop
of the block. The 77 spare flops lie on no chain, and the file leaves them
out. A metal change that takes one into use stitches it into a chain and
writes the file again (see Spare cells). A chain passes a lockup latch
(``sg13g2_dllrq_1``, open while scan_clk is low) where it goes from one
clock tree to another, and the file names each one as a comment between the
flops that it separates. That adds no shift cycle. Buffers and inverters
between two flops of a chain are left out of the file. An odd number of
inverters between two flops would be marked with STIL's ``!``, and the
current chains need none.

.. list-table:: Lockup latches (commit 0c101fe, ``reports/scan_chains.txt``)
   :header-rows: 1
   :widths: 50 50

   * - Chains
     - Lockup latches each
   * - 1
     - 0
   * - 0, 2, 3, 4, 5 and 6
     - 1
   * - 7
     - 2

While shifting, the scan ports keep 10 ns budgets against the mean scan_clk
arrival, and every functional port too. In ``func`` the scan ports keep the
demodulator's 3.4 ns budget against the mean clk_core arrival, and the top
level must not use ``scan_out`` there.

Metal fill and density
======================

The block draws no metal, Activ or GatPoly fill, and its DRC ran without
the kit's density rules (sign-off run full-8). The top level must fill the
block's area with the rest of the chip and run the density rules on the
whole chip. Fill must be made from the merged GDS, so that it keeps its
spacing to our shapes, on every layer from Activ to TopMetal2. A fill step
that works from the LEF would see our obstructions on Metal1 to TopMetal1
and leave the L empty. A later metal change of the block renews its metal
layers, so the fill over the block must then be made again.

Estimates
=========

These figures rest on an estimate:

- The slow and fast SPEF, and with them the slow and fast models, mean
  arrivals, constraints and trunk report, scale the nominal capacitance
  (see Parasitics).
- The IR drop rests on the TopMetal2 straps assumed above, not on the top
  level's grid.
- The mean arrivals and the trunk report assume a sharp clock edge at our
  pins.

The SRAMs are timed with the kit's own views at each corner.

Checks of the hand-off
======================

``make handoff`` runs these checks and fails if one fails. Each was seen to
fail on a copy broken on purpose, in the same run.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Compared with
     - Broken copy
   * - Liberty, each corner
     - the routed block under the same constraints and SPEF, port by port,
       within 20 ps
     - one arc of ``dem_i[0]`` changed
   * - SDC, each corner
     - the mean arrivals of the routed layout, within 1 ps, and read with
       the block as one cell
     - the slow clk_core arrival changed
   * - SPEF, each corner
     - every driven net of the layout annotated, and a scaled file marked
     - the slow file's estimate mark removed, and one net's parasitics
       removed
   * - LEF
     - the layout's die, pins and supply shapes, the floorplan's notch and
       outline, and the side and layer that the floorplan's pin script
       gives each pin
     - one pin moved to another layer
   * - STIL and netlist
     - the chains walked in the netlist, with every cell on scan_clk and
       ``scan_en`` in shift, the clock muxes on ``scan_mode``, every flop
       but the spares on a chain and no spare on one
     - two cells of a chain swapped
   * - GDS
     - the LEF's outline, with one top cell inside the die, nothing in the
       notch beyond the cells' own NWell margin and nothing on TopMetal2
     - a Metal1 square in the notch
   * - spare-cell list
     - every spare cell of the routed layout with its cell, region and
       place, against the list that the spare-cell stage wrote
     - one spare moved by a site
   * - trunk report
     - every one of the six gates reached, and the limits at the slow
       corner (the flow's clock report is also seen to fail on tightened
       limits)
     -
