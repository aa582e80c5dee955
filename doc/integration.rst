================================
Hairstreak-HRE integration notes
================================

``hre`` is handed to the top level as one hardened partition, an L-shaped
block with nine SRAMs, signal routing on Metal1 to Metal5, its supply grid
up to TopMetal1 and nothing on TopMetal2. These notes give what the top
level needs to place it, feed it, time against it, test it and change it
later in metal.

``make handoff`` writes the views of release 4.1 from its one layout
(``VIEW_LAYOUT``, by default ``build/hre/8_recover.odb``) into
``build/hre/handoff``, for both speed grades, and checks each of them
against the layout, failing if a check fails. The section Release 4.1 gives
what a top level changes when it takes 4.1 in place of 4.0, the section
Release 4.0 what it changed against 3.0 or 3.1, and the section Release 3.0
what it changed against 2.1, each with figures from its hand-off. The
sections from Views on describe the views as of 3.0, whose kinds, names and
checks 4.0 and 4.1 keep.
Where they still quote figures of release 2.0, as for the parasitics, the
power and the IR drop, these come from the layout of commit 0c101fe and its
sign-off run full-8, and the text names that source. The views of releases
2.0 and 2.1 are rebuilt by ``make handoff`` at commit a6e4d6e, which writes
those of 2.1 into ``build/eco2/handoff``. After any later change of the
layout, the files that ``make handoff`` writes hold the current figures:
the ``set ..._arrival`` lines of the constraints, the trunk reports, the
spare-cell list and the reports in ``handoff/reports``.

Release 4.1
===========

Release 4.1 keeps the RTL and the function of 4.0 at every port, and is a
new layout whose clock tree holds the slew on every clock path to 150 ps
at every corner ("Hairstreak-HRE specification", Clock slew and
Hardening). It is signed off at 133 MHz and at 150 MHz like 4.0, and is a
drop-in for a top level that has 4.0.

What stays
----------

The boundary is that of release 2.1. ``make handoff`` compared the 4.1 LEF
with the 2.1 boundary (``reports/lef_boundary.txt``): the size, outline,
obstructions, the 147 pins and their order are equal, and only the antenna
figures differ, at 130 of the 147 pins. The 4.1 LEF should replace the old
one. The supply straps and feed points are unchanged, and the block still
draws nothing on TopMetal2. The ports, the register map (REVISION reads 1),
the two modes, the port budgets and the behaviour of every port in core
cycles are those of 4.0. The block has eight scan chains of 713 or 714
flops, 5,709 in all, with 15 lockup latches, and shift holds every clock
gate open.

What changes
------------

The netlist, the STIL description, the GDS, the SPEF and every timing view
are new and replace the 4.0 files together. Every mask is new, so fill over
the block must be made again, and test patterns must be generated again
from the 4.1 netlist and STIL file. The netlist holds 879 clock gates
(``sg13g2_slgcp_1``) against 498. The six hub gates keep their names
(``u_cg_*``). 381 fine gates have a copy beside them (``..._split``), with
the same clock, enable and test enable, that drives part of their flops. A
sg13g2_buf_8 now stands behind each hub gate and each clock mux, and
scan_clk reaches the clock muxes along a chain of sg13g2_buf_8.

Clock slew. Both modes' constraints, and so the hand-off SDC of both
grades, set ``set_max_transition 0.150 -clock_path [all_clocks]``. The
block meets it at every clock pin, in both modes and at every corner. The
project's own check read 0.125 ns at the slow corner, 0.082 ns at typical
and 0.064 ns at fast on sign-off's parasitics of route-17 (4.0: 0.181 ns
at slow in func and 0.502 ns in shift, on the scan_clk line). These
figures take our clock pins driven by ``sg13g2_buf_4``, as sign-off drives
them, so a top level that drives them with a slower edge must check the
first stages behind our pins again.

Mean arrivals. The top level balances the demodulator, the ring's
neighbours and the test controller to the block's mean arrivals (see
Clocks). They moved as below, the same in both grades' constraints.

.. list-table:: Mean arrivals, 4.0 and 4.1 (``set ..._arrival`` lines, ns)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - slow
     - typical
     - fast
   * - clk_core
     - 2.2239 to 2.1919 (-0.032)
     - 1.3917 to 1.3712 (-0.021)
     - 0.9344 to 0.9230 (-0.011)
   * - clk_ring
     - 0.7818 to 0.7608 (-0.021)
     - 0.4855 to 0.4742 (-0.011)
     - 0.3221 to 0.3162 (-0.006)
   * - scan_clk (shift)
     - 2.6560 to 2.2077 (-0.448)
     - 1.6256 to 1.3770 (-0.249)
     - 1.0595 to 0.9261 (-0.133)

Counted from our clock pins, the demodulator's registers must take
clk_core 32 ps earlier than for 4.0 at the slow corner (21 ps at typical,
11 ps at fast), and the ring's neighbours clk_ring 21 ps earlier (11 and
6 ps). The test controller must take scan_clk 448 ps earlier (249 and
133 ps), because the buffered scan_clk line reaches the muxes sooner than
4.0's delay pads did.

.. list-table:: clk_core in the trunk reports, 4.0 and 4.1 (ns)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - slow, 4.0
     - slow, 4.1
     - fast, 4.0
     - fast, 4.1
   * - mean late arrival of all clock pins
     - 2.361
     - 2.326
     - 0.996
     - 0.983
   * - insertion delay, latest late arrival
     - 2.467
     - 2.430
     - 1.035
     - 1.025
   * - skew with shared-path credit
     - 0.424
     - 0.428
     - 0.179
     - 0.171

With our clk_core pin driven by ``sg13g2_buf_4``, as sign-off drives it,
the flow's clock report gives 2.514 ns of insertion delay against 2.7 ns
and 0.428 ns of skew against 0.6 ns at the slow corner, with every RAM
0.065 to 0.097 ns ahead of its read registers.

Minimum period. The slow model's clk_core ``minimum_period`` is 6.5735 ns
(4.0: 6.524 ns), a margin of 0.0925 ns at 150 MHz and 0.9445 ns at
133 MHz. As in 4.0 the sizing recovery spends the setup slack above
0.05 ns by the flow's own estimate, which the views are written with.
Sign-off's setup slack at 150 MHz is +0.427 ns (run full-26). The typical
and fast models give 4.197 and 2.802 ns.

Port figures. The worst figure of each group at the slow corner
(``reports/model_150_slow.txt``; both grades agree):

.. list-table:: Worst figure of each group, slow corner (ns)
   :header-rows: 1
   :widths: 16 24 30 30

   * - Ports
     - Check
     - 4.0
     - 4.1
   * - ``adc_``
     - setup
     - 2.541 (``adc_data[53]``)
     - 2.505 (``adc_data[53]``)
   * - ``adc_``
     - hold
     - 0.271 (``adc_data[9]``)
     - 0.399 (``adc_data[65]``)
   * - ``ring_in_``
     - setup
     - 1.794 (``ring_in_valid``)
     - 1.886 (``ring_in_valid``)
   * - ``ring_in_``
     - hold
     - 0.212 (``ring_in_data[1]``)
     - 0.398 (``ring_in_data[2]``)
   * - ``dem_``
     - clock-to-out, max
     - 3.685 (``dem_i[5]``)
     - 3.706 (``dem_i[5]``)
   * - ``dem_``
     - clock-to-out, min
     - 2.915 (``dem_i[10]``)
     - 2.856 (``dem_i[7]``)
   * - ``ring_out_``
     - clock-to-out, max
     - 2.626 (``ring_out_data[4]``)
     - 2.395 (``ring_out_data[2]``)
   * - ``ring_out_``
     - clock-to-out, min
     - 2.202 (``ring_out_valid``)
     - 2.013 (``ring_out_data[7]``)

At the fast corner the ``ring_in_`` hold figure rose from 0.134 to
0.199 ns and the ``adc_`` hold figure from 0.150 to 0.197 ns. A top level
that met hold at those inputs with less than 0.07 ns to spare against the
4.0 views must check it again. The earlier ``ring_out_`` outputs are
balanced by the earlier clk_ring mean.

Power and IR drop. The gate copies cost clock power, and the standard
cells draw about 1.6 mW more than in 4.0 at 133 MHz and 1.8 mW more at
150 MHz, still within the power goals of 4.0:

.. list-table:: Sign-off's power and drop, 4.0 and 4.1
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 133 MHz, 4.0
     - 133 MHz, 4.1
     - 150 MHz, 4.0
     - 150 MHz, 4.1
   * - power, all
     - 93.69 mW
     - 95.25 mW
     - 104.24 mW
     - 105.99 mW
   * - RAMs
     - 45.43 mW
     - 45.43 mW
     - 50.15 mW
     - 50.14 mW
   * - standard cells
     - 48.26 mW
     - 49.82 mW
     - 54.09 mW
     - 55.84 mW
   * - static IR drop, worst rail
     - 0.121%
     - 0.145%
     - 0.136%
     - 0.162%

The power figures are the workload run's mean at the slow corner (runs
full-27 and full-26), and the drop is taken at that power.

Release 4.0
===========

Release 4.0 lowers the block's standard-cell power with the function at
every port unchanged ("Hairstreak-HRE specification", Power recovery).
Every clk_core register group that loads at most once a slot now sits
behind fine clock gates of its own, 492 in all, each driving up to four
flops in place of a leaf buffer of the tree. The leaves of the tree are
smaller buffers, and a new stage after the timing ECO sizes down cells on
paths with slack to spare. It is one new layout (run route-15), signed off
at 133 MHz and at 150 MHz like 3.0, and a drop-in for a top level that
has 3.0 or 3.1.

What stays
----------

The boundary is that of release 2.1 and 3.0. ``make handoff`` compared the
4.0 LEF with the 2.1 boundary (``reports/lef_boundary.txt``): the size,
outline, obstructions, the 147 pins and their order are equal, and only
the antenna figures differ, at 128 of the 147 pins. The 4.0 LEF should
replace the old one, so that the top level's antenna check sees them. The
supply straps, the feed points on TopMetal2 and the absence of TopMetal2
in the block are unchanged.

The ports, the register map (REVISION still reads 1), the two modes, the
port budgets in ns and the behaviour of every port in core cycles are
those of 3.0. The block still has eight scan chains of 713 or 714 flops,
5,709 in all, with 15 lockup latches, and shift holds every clock gate
open through ``scan_en``, the fine gates included.

What changes
------------

The netlist, the STIL description, the GDS, the SPEF and every timing view
are new and replace the 3.0 files together. Every mask is new, so fill
over the block must be made again. The chains were stitched anew and hold
other cells in another order, so test patterns must be generated again
from the 4.0 netlist and STIL file. The netlist holds 498 clock gates
(``sg13g2_slgcp_1``) against 6: the six regional gates keep their names
(``u_cg_*``), and the fine gates sit under the register groups that they
clock (``...g_slice[k].u_gate.u_icg``). A tool that counts or traces clock
gates must expect them, and a top-level clock-tree tool must leave them
and the block's tree as they are.

Mean arrivals. The top level balances the demodulator, the ring's
neighbours and the test controller to the block's mean arrivals (see
Clocks). They moved as below, the same in both grades' constraints.

.. list-table:: Mean arrivals, 3.0 and 4.0 (``set ..._arrival`` lines, ns)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - slow
     - typical
     - fast
   * - clk_core
     - 2.1947 to 2.2239 (+0.029)
     - 1.3729 to 1.3917 (+0.019)
     - 0.9234 to 0.9344 (+0.011)
   * - clk_ring
     - 0.9600 to 0.7818 (-0.178)
     - 0.5935 to 0.4855 (-0.108)
     - 0.3840 to 0.3221 (-0.062)
   * - scan_clk (shift)
     - 2.6339 to 2.6560 (+0.022)
     - 1.6106 to 1.6256 (+0.015)
     - 1.0501 to 1.0595 (+0.009)

Counted from our clock pins, the demodulator's registers must take
clk_core 29 ps later than for 3.0 at the slow corner (19 ps at typical,
11 ps at fast), the ring's neighbours must take clk_ring 178 ps earlier
(108 and 62 ps), and the test controller must take scan_clk 22 ps later
(15 and 9 ps).

.. list-table:: clk_core in the trunk reports, 3.0 and 4.0 (ns)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - slow, 3.0
     - slow, 4.0
     - fast, 3.0
     - fast, 4.0
   * - mean late arrival of all clock pins
     - 2.328
     - 2.361
     - 0.983
     - 0.996
   * - insertion delay, latest late arrival
     - 2.417
     - 2.467
     - 1.022
     - 1.035
   * - skew with shared-path credit
     - 0.430
     - 0.424
     - 0.185
     - 0.179

With our clk_core pin driven by ``sg13g2_buf_4``, as sign-off drives it,
the flow's clock report gives 2.551 ns of insertion delay against 2.7 ns
and 0.424 ns of skew against 0.6 ns at the slow corner
(``build/hre/clock_report_133.txt`` and ``clock_report_150.txt``). The
trunk reports list the fine gates by region with the arrivals at their
clock pins.

Minimum period. The sizing recovery spends the setup slack above 0.05 ns
by the flow's own estimate on power, so the slow model's clk_core
``minimum_period`` rose from 6.136 to 6.524 ns: a margin of 0.142 ns at
150 MHz (0.530 ns in 3.0) and 0.994 ns at 133 MHz (1.382 ns). Sign-off's
own setup slack at 150 MHz is +0.444 ns (run full-22), because its
parasitics read lighter than the flow's estimate that the views are
written with. The typical and fast models give 4.156 and 2.779 ns.

Port figures. The worst figure of each group at the slow corner
(``reports/model_150_slow.txt`` of each hand-off; both grades agree):

.. list-table:: Worst figure of each group, slow corner (ns)
   :header-rows: 1
   :widths: 16 24 30 30

   * - Ports
     - Check
     - 3.0
     - 4.0
   * - ``adc_``
     - setup
     - 2.603 (``adc_data[58]``)
     - 2.541 (``adc_data[53]``)
   * - ``adc_``
     - hold
     - 0.167 (``adc_data[16]``)
     - 0.271 (``adc_data[9]``)
   * - ``ring_in_``
     - setup
     - 2.082 (``ring_in_valid``)
     - 1.794 (``ring_in_valid``)
   * - ``ring_in_``
     - hold
     - 0.346 (``ring_in_valid``)
     - 0.212 (``ring_in_data[1]``)
   * - ``dem_``
     - clock-to-out, max
     - 3.766 (``dem_q[7]``)
     - 3.685 (``dem_i[5]``)
   * - ``dem_``
     - clock-to-out, min
     - 2.868 (``dem_i[2]``)
     - 2.915 (``dem_i[10]``)
   * - ``ring_out_``
     - clock-to-out, max
     - 3.292 (``ring_out_data[4]``)
     - 2.626 (``ring_out_data[4]``)
   * - ``ring_out_``
     - clock-to-out, min
     - 2.313 (``ring_out_data[0]``)
     - 2.202 (``ring_out_valid``)

At the fast corner the ``ring_in_`` hold figure fell from 0.176 to
0.134 ns (``ring_in_valid``) and the ``adc_`` hold figure rose from 0.122
to 0.150 ns. A top level that met hold at ``ring_in_`` with less than
0.05 ns to spare against the 3.0 views must check it again.

Power and IR drop. Sign-off's power of the workload run at the slow corner
falls at both grades, and the drop stays far inside this block's 1.5%
share:

.. list-table:: Sign-off's power and drop, 3.0 and 4.0
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 133 MHz, 3.0
     - 133 MHz, 4.0
     - 150 MHz, 3.0
     - 150 MHz, 4.0
   * - power, all
     - 102.97 mW
     - 93.69 mW
     - 114.66 mW
     - 104.24 mW
   * - RAMs
     - 45.43 mW
     - 45.43 mW
     - 50.15 mW
     - 50.15 mW
   * - standard cells
     - 57.54 mW
     - 48.26 mW
     - 64.52 mW
     - 54.09 mW
   * - static IR drop, worst rail
     - 0.127%
     - 0.121%
     - 0.142%
     - 0.136%

The power figures are the workload run's mean at the slow corner (runs
full-22 and full-23), and the drop is taken at that power. Idle
standard-cell power with the regional gates closed is 4.6% of full
load at 133 MHz and 4.5% at 150 MHz (the project's own script,
run full-22).

Release 3.1
===========

Release 3.1 is release 3.0 with a new testbench and a new sign-off. The
RTL, the constraints and the layout are those of 3.0, and ``make signoff``
checks that the rebuilt DEF equals 3.0's byte for byte and the GDS in every
byte but its header dates. A top level that has taken 3.0 takes no new
view: the GDS, LEF, netlist, STIL, SPEF, Liberty and SDC of both grades
stay as ``make handoff`` wrote them for 3.0. What changes is the verdict.
The 150 MHz grade, which 3.0 shipped with the mutant bar open, is now
signed off as well, so both grades of the one part are signed off.

Release 3.0
===========

Release 3.0 has the function of release 2.1, laid out anew through the
whole flow and closed with clk_core at 150 MHz ("Hairstreak-HRE
specification", Release 3.0). It comes in two speed grades, 133 MHz and
150 MHz. Both grades are one part, because the one layout is signed off at
both. The top level therefore takes the same GDS, LEF, netlist and
parasitics for either grade and only picks the timing views of its own.

Clocks of each grade
--------------------

.. list-table:: Clocks that each grade accepts
   :header-rows: 1
   :widths: 14 26 26 34

   * - Clock
     - 133 MHz grade
     - 150 MHz grade
     - Rule
   * - clk_core
     - 133 MHz (7.518 ns) at most, 100 MHz (10 ns) at least
     - 150 MHz (6.666 ns) at most, 100 MHz (10 ns) at least
     - main clock
   * - clk_adc
     - 16.625 MHz (60.144 ns) with clk_core at 133 MHz
     - 18.75 MHz (53.328 ns) with clk_core at 150 MHz
     - exactly clk_core / 8, from the same reference, at any phase
   * - clk_ring
     - 20 MHz (50 ns) at most
     - 20 MHz (50 ns) at most
     - asynchronous to the others, no period shorter than 50 ns
   * - scan_clk
     - 25 MHz (40 ns) at most
     - 25 MHz (40 ns) at most
     - shift only

A part may run clk_core slower than its grade allows, down to 100 MHz, and
clk_adc then follows at one eighth. Below 100 MHz a register write in
flight at a ring reset can be replaced by CTRL = 0 before the core takes it
("Hairstreak-HRE specification", Crossings). Releases 2.1 and earlier are
133 MHz parts, so a top level that keeps its 133 MHz clocks can take a part
of either grade. Times that count core cycles, such as the latency of
``8D + 49 + phi`` cycles or the clear after ``rst_core_n``, are shorter at
150 MHz by the ratio of the periods ("Hairstreak-HRE interface", Clocks).

REVISION reads 1, as on release 2.1, because 3.0 keeps the register map of
2.1. It tells 2.1 and 3.0 from 2.0 and earlier but does not tell one grade
from the other, so a top level that must know the grade of its part reads
it from its own identification.

What stays
----------

The boundary is that of release 2.1. ``make handoff`` compares the 3.0 LEF
with the boundary of the 2.1 LEF (``reports/lef_boundary.txt``), 842 facts
in all: the size, origin and class, the obstructions on seven layers with
the outline, the 147 pins with their direction, use and shapes, and the pin
order along five edges. None of 2.1's facts is missing and none is added,
so the outline, the notch, the pins and their order, the obstructions and
the supply straps stay where the top level has them (see Outline, Pins and
Power). Only the antenna figures differ, at 126 of the 147 pins, because
the wiring and the cells behind each pin were built again. The 3.0 LEF
should replace 2.1's, so that the top level's antenna check sees the new
figures.

The port budgets in ns ("Hairstreak-HRE interface", Port timing), the two
modes and their settings, the register map and the behaviour of every port
in core cycles are those of 2.1. The block still has eight scan chains of
713 or 714 flops, 5,709 in all.

What changes
------------

The netlist, the STIL description, the GDS, the SPEF and every timing view
are new and replace the 2.1 files together. Every mask is new, since the
layout was built afresh, and fill over the block must be made again (see
Metal fill and density). The chains were stitched anew on the new
placement. They hold other cells in another order and pass 15 lockup
latches where 2.1 had 8 (see Scan access), so test patterns must be
generated again from the 3.0 netlist and STIL file.

One GDS, LEF, netlist, STIL file and set of parasitics serve both grades,
with the trunk reports and the spare list. Each grade has its own timing
models and constraints, with the grade in their names (``hre_150_slow.lib``
and ``hre_150_func_slow.sdc``, for example), and ``reports/speed_grades.txt``
lists them (see Views and Constraints). The top level must read the views
of the grade that its clocks run at and never mix them, because the other
grade's constraints time the block at the other periods. The two grades'
models hold the same arcs, and each names in its comment the constraints
that it was timed with. The hand-off's model check refuses a model read
with the other grade's constraints, and was seen to refuse
``hre_133_slow.lib`` under ``hre_150_func_slow.sdc``.

Clock arrivals
--------------

The top level balances the demodulator, the ring's neighbours and the test
controller to the block's mean clock arrivals (see Clocks), and all three
moved. The tree does not depend on the period, so both grades' constraints
state the same figures.

.. list-table:: Mean arrivals, 2.1 and 3.0 (``set ..._arrival`` lines, ns)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - slow
     - typical
     - fast
   * - clk_core
     - 2.1547 to 2.1947 (+0.040)
     - 1.3476 to 1.3729 (+0.025)
     - 0.9054 to 0.9234 (+0.018)
   * - clk_ring
     - 0.7082 to 0.9600 (+0.252)
     - 0.4443 to 0.5935 (+0.149)
     - 0.2986 to 0.3840 (+0.085)
   * - scan_clk (shift)
     - 2.5973 to 2.6339 (+0.037)
     - 1.5880 to 1.6106 (+0.023)
     - 1.0348 to 1.0501 (+0.015)

A top level balanced to the 2.1 views must therefore move its clocks.
Counted from our clock pins, the demodulator's registers must take clk_core
40 ps later than before at the slow corner (25 ps at typical, 18 ps at
fast), the ring's neighbours must take clk_ring 252 ps later (149 and
85 ps), and the test controller must take scan_clk 37 ps later (23 and
15 ps).

Each mean lies midway between the early and the late arrival at each
register, so it is lower than the trunk report's mean of late arrivals,
which also counts the RAMs' clock pins.

.. list-table:: clk_core in the trunk reports, 2.1 and 3.0 (ns)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - slow, 2.1
     - slow, 3.0
     - fast, 2.1
     - fast, 3.0
   * - mean late arrival of all clock pins
     - 2.287
     - 2.328
     - 0.964
     - 0.983
   * - insertion delay, latest late arrival
     - 2.367
     - 2.417
     - 1.017
     - 1.022
   * - skew with shared-path credit
     - 0.398
     - 0.430
     - 0.188
     - 0.185

The trunk reports count from a sharp edge at our clk_core pin. The flow's
clock reports drive that pin with ``sg13g2_buf_4``, as sign-off does, and
give 2.501 ns of insertion delay against the 2.7 ns limit, the same
0.430 ns of skew against 0.6 ns, and a mean late arrival of 2.413 ns at the
slow corner (``build/hre/clock_report_133.txt`` and
``clock_report_150.txt``, which agree). The latest sink is a read register
of the H5 canceller (``u_h5.u_lms.read_qo[19]``), and the earliest sink of
the skew is the clock pin of an H3 RAM, because each RAM is now clocked a
little ahead of its read registers (see Trunk report).

Minimum period
--------------

A top level that checks clock periods holds clk_core to each model's
``minimum_period``. The 2.1 slow model left 20 ps of margin at 133 MHz. The
3.0 layout is closed at 150 MHz, so its slow model leaves 0.530 ns at
150 MHz and 1.382 ns at 133 MHz.

.. list-table:: clk_core ``minimum_period`` of each model and its margin (ns)
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Corner
     - 2.1, margin at 133 MHz
     - 3.0
     - 3.0, margin at 133 MHz
     - 3.0, margin at 150 MHz
   * - slow
     - 7.498, +0.020
     - 6.136
     - +1.382
     - +0.530
   * - typical
     - 4.899, +2.619
     - 3.879
     - +3.639
     - +2.787
   * - fast
     - 3.217, +4.301
     - 2.625
     - +4.893
     - +4.041

Port figures
------------

Against 2.1 the port figures move by up to 0.9 ns, because the logic and
wires between the pins and their registers and both clock trees were built
again. The first table gives the worst figure of each group at the slow
corner in both releases, and the second the change of that worst figure at
each corner. Both come from the model reports of the two hand-offs
(``reports/model_GRADE_CORNER.txt`` of 3.0, ``reports/model_CORNER.txt`` of
2.1), and both grades give the same figures. The worst figure may lie at
another port in 3.0, so a change is that of the group and not of one port.
The figures are taken at our clock pins, as described under Timing model.

.. list-table:: Worst figure of each group, slow corner (ns)
   :header-rows: 1
   :widths: 16 24 30 30

   * - Ports
     - Check
     - 2.1
     - 3.0
   * - ``adc_``
     - setup
     - 2.681 (``adc_data[67]``)
     - 2.603 (``adc_data[58]``)
   * - ``adc_``
     - hold
     - 0.133 (``adc_data[59]``)
     - 0.167 (``adc_data[16]``)
   * - ``ring_in_``
     - setup
     - 2.268 (``ring_in_valid``)
     - 2.082 (``ring_in_valid``)
   * - ``ring_in_``
     - hold
     - 0.034 (``ring_in_data[0]``)
     - 0.346 (``ring_in_valid``)
   * - ``dem_``
     - clock-to-out, max
     - 3.679 (``dem_i[5]``)
     - 3.766 (``dem_q[7]``)
   * - ``dem_``
     - clock-to-out, min
     - 2.789 (``dem_i[9]``)
     - 2.868 (``dem_i[2]``)
   * - ``ring_out_``
     - clock-to-out, max
     - 2.381 (``ring_out_data[1]``)
     - 3.292 (``ring_out_data[4]``)
   * - ``ring_out_``
     - clock-to-out, min
     - 1.963 (``ring_out_valid``)
     - 2.313 (``ring_out_data[0]``)

.. list-table:: Change of each group's worst figure, 3.0 less 2.1 (ns)
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Ports
     - Check
     - slow
     - typical
     - fast
   * - ``adc_``
     - setup
     - -0.078
     - -0.051
     - -0.029
   * - ``adc_``
     - hold
     - +0.034
     - +0.020
     - +0.016
   * - ``ring_in_``
     - setup
     - -0.186
     - -0.100
     - -0.048
   * - ``ring_in_``
     - hold
     - +0.311
     - +0.193
     - +0.119
   * - ``dem_``
     - clock-to-out, max
     - +0.086
     - +0.061
     - +0.042
   * - ``dem_``
     - clock-to-out, min
     - +0.079
     - +0.057
     - +0.042
   * - ``ring_out_``
     - clock-to-out, max
     - +0.911
     - +0.550
     - +0.347
   * - ``ring_out_``
     - clock-to-out, min
     - +0.351
     - +0.200
     - +0.111

The ring's figures moved most, and most of that is the later clk_ring tree,
which the ring's neighbours follow once they are balanced to the new mean.
Counted from the mean arrival, the latest ``ring_out_`` output moves by
0.66 ns at the slow corner, well inside the 20 ns budget. The ``dem_``
outputs move by 46 ps counted from the mean clk_core arrival (1.571 against
1.525 ns at the slow corner).

What the top level re-times
---------------------------

Every path into and out of the block must be timed again with the 3.0
models, constraints and parasitics of the grade, once the clocks are
balanced to the new means. Setup is checked at the slow corner with
``hre_GRADE_slow.lib`` and hold at the fast corner with
``hre_GRADE_fast.lib``. The 2.1 fast model no longer stands for the block,
since the early arcs moved too. At the slow corner the demodulator keeps
1.48 ns of setup slack at 150 MHz (see Clocks). At the fast corner the
earliest ``dem_`` output (``dem_q[6]``) leaves 1.196 ns after the clk_core
edge at our pin, 0.273 ns after the mean arrival, where 2.1's earliest left
0.249 ns after it. The ``ring_in_`` inputs must now be held 0.176 ns after
the clk_ring edge at our pin at the fast corner, against 0.057 ns on 2.1,
while the clock of the ring's neighbours moves 85 ps later there.
Shift-mode paths are timed with the shift constraints of the grade, or the
netlist with the SPEF, as before.

Power
-----

The supply straps are those of 2.1, as the LEF comparison shows, and the
block still draws nothing on TopMetal2 (``reports/gds.txt``). The TopMetal2
straps that Power assumes, 10 um wide every 100 um on each rail, therefore
need no change and feed our straps at the same crossings. The block keeps
its 1.5% share of the static drop and the top level its 0.5%. The drop and
power figures quoted under Power are those of release 2.0 at 133 MHz. At
150 MHz the dynamic power rises by about 13% ("Hairstreak-HRE
specification", Power at 150 MHz).

Spare cells
-----------

The spare cells were placed anew on the 3.0 netlist, so the spare lists of
2.1 (``hre_spares.tsv`` with 1,348 cells, ``hre_spares_left.tsv`` and
``hre_spares_used.tsv``) no longer apply. The 3.0 ``hre_spares.tsv`` lists
1,294 cells in 71 groups, 986 spares and their 308 tie cells, in the same
columns as before. The spares are 83 flops, 191 inverters, 108 ``o21ai``,
83 each of ``a22oi``, ``nand2`` and ``nor2``, and 71 each of ``a21oi``,
``xor2``, ``buf_2``, clock leaf buffers (``sg13g2_buf_8``) and antenna
diodes. The 83 spare flops have ``CLK``, ``D``, ``SCD`` and ``SCE`` tied
low and lie on no chain (``reports/scan_chains.txt``). A later metal change
of 3.0 starts from this list and from the rules of the specification's
Spare cells section.

.. list-table:: Spare cells by region (``hre_spares.tsv``)
   :header-rows: 1
   :widths: 28 12 18 14 28

   * - Region
     - Name
     - Groups
     - Spares
     - Tie cells
   * - H5 canceller
     - ``h5``
     - 23
     - 276
     - 92
   * - H3 canceller
     - ``h3``
     - 23
     - 276
     - 92
   * - Front end
     - ``fe``
     - 13
     - 182
     - 52
   * - Output and monitor
     - ``out``
     - 6
     - 126
     - 36
   * - Sequencer and ring
     - ``seq``
     - 6
     - 126
     - 36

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
   * - ``hre_133_CORNER.lib``, ``hre_150_CORNER.lib``
     - timing models of the 133 MHz and the 150 MHz grade at each corner
       (``slow``, ``typ``, ``fast``), one cell ``hre`` each, functional mode
   * - ``hre_CORNER.spef``
     - parasitics of the routed block at each corner, for both grades (the
       slow and fast files are estimates, see Parasitics)
   * - ``hre_GRADE_func_CORNER.sdc``, ``hre_GRADE_shift_CORNER.sdc``
     - the block's constraints for each grade (``133`` or ``150``), mode
       and corner, self-contained
   * - ``hre_trunk_slow.txt``, ``hre_trunk_fast.txt``
     - the clk_core trunk report, for both grades
   * - ``hre_spares.tsv``
     - the spare cells for later metal changes, with instance, cell,
       region and lower-left corner in um (see Release 3.0)
   * - ``reports/``
     - results of the checks: the model comparison of each grade and
       corner (``model_GRADE_CORNER.txt``), both grades with each model's
       clk_core minimum period (``speed_grades.txt``), pins by edge
       (``lef.txt``), the boundary against release 2.1
       (``lef_boundary.txt``), the scan chains (``scan_chains.txt``) and
       the GDS outline (``gds.txt``)

The corners are the kit's: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C, the RAMs at -55 C). Each corner's model, parasitics and
constraints are written in a layout-tool session of their own, because with
several corners loaded the fast model takes the slow clock-to-output and
hides hold misses at the top. The flow's clock reports of the two grades,
``build/hre/clock_report_133.txt`` and ``clock_report_150.txt``, lie beside
the hand-off.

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
(``reports/lef.txt``, the same from release 2.0 to 3.0).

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
scan_clk figure while shifting. The hand-off constraints state each mean
in their ``set ..._arrival`` lines, and the section Release 3.0 gives them
for 3.0 and 2.1. The means are the same in both grades.

The figures count from a sharp edge at our pin. A slower edge adds to the
port buffer's delay, as the models' clock-tree tables show. The block's own
sign-off and the flow's clock reports drive each clock port with
``sg13g2_buf_4``, so their figures count that buffer too.

For the demodulator, the budget then means that ``dem_valid``, ``dem_i``
and ``dem_q`` are valid 3.4 ns before the next clk_core edge at its
registers and change no earlier than that edge. The flops that drive the
``dem_`` pins are placed in a band beside those pins, which keeps their
paths to the pins short. For example, at the slow corner the latest
``dem_`` output of 3.0 (``dem_q[7]``) is 3.766 ns after the clk_core edge
at our pin. At 150 MHz the demodulator's next edge comes 6.666 + 2.195 ns
after it, which leaves 1.48 ns of slack after the 3.4 ns budget and the
0.22 ns uncertainty. At 133 MHz the same path has 2.33 ns.

Trunk report
------------

``hre_trunk_slow.txt`` and ``hre_trunk_fast.txt`` give the latency at each
of the six clock gates, the spread of arrivals within each region, the
insertion delay and the skew, from our clk_core pin, with the corner's
constraints and parasitics and 5% derates. They also compare each RAM's
clock with its read registers. The latencies do not depend on the clock
periods, so the reports are read with the 150 MHz constraints and serve
both grades. The limits are judged at the slow corner only.

.. list-table:: Trunk report (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - slow
     - fast
   * - gate CLK pins, late arrival (all six)
     - 0.78
     - 0.34
   * - gate GCLK pins, late arrival
     - 0.92 to 1.00 (``u_cg_out``)
     - 0.40 to 0.43
   * - spread of late arrivals within a region
     - 0.030 (``u_cg_fe``) to 0.205 (``u_cg_h3``)
     - 0.010 to 0.082
   * - lead of a RAM's clock over its first read register
     - 0.062 (delay line) to 0.143 (``u_h3.u_ram_qe``)
     - 0.020 to 0.060

The section Release 3.0 gives the insertion delay and the skew beside
those of 2.1. The specification's insertion figure counts from the input of
the driving cell, as sign-off does, and so does the flow's clock report of
each grade, which also holds every RAM's lead to 0.2 ns at most.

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

Each model also gives clk_core a ``minimum_period``.
``reports/speed_grades.txt`` gives each model's minimum period against its
grade's period, and the section Release 3.0 lists them beside those of 2.1.

``make handoff`` reads each model back in a top level of one cell, under
the hand-off constraints of its grade and corner, and compares it port by
port with the routed block timed under those constraints and the corner's
SPEF. The check fails on any difference over 20 ps, and was seen to fail on
a copy of the 150 MHz slow model with one arc of ``dem_i[0]`` changed. It
also fails when the model's comment names other constraints than those it
is read with. Setup and hold are given as the time that an input must
arrive before, and stay after, the clock edge at our pin, uncertainty
included. Clock-to-output counts from the same edge. Each report
(``reports/model_GRADE_CORNER.txt``) gives the worst figure of each group
in the block, the model's figure at the same port, and the largest
difference at any one port of the group.

No difference reaches 20 ps on 3.0, in either grade. The largest is
2.6 ps, on the late clock-to-output of ``ring_out_data[1]`` at the slow
corner, and the largest at the typical and fast corners are 1.8 and 0.4 ps.
The FIFO stores ``adc_valid`` with each word and takes an entry in every
clk_adc cycle, so its path is like that of a data bit.

The models hold the functional mode only. Shift-mode timing at the top
level uses the shift constraints and the scan_clk figures above, or the
netlist with the SPEF.

Constraints
===========

``hre_GRADE_func_CORNER.sdc`` and ``hre_GRADE_shift_CORNER.sdc`` hold the
block's constraints as sign-off read them for the grade, with four changes.
They source no file, and the functional files set the grade's periods
themselves (``set CORE_PERIOD 6.666`` and ``set ADC_PERIOD 53.328`` for
150 MHz). Each states the mean arrivals of its corner (``set
clk_core_arrival 2.1947``) and writes every budget that counts from a mean
against the clock edge at our pin, so an input delay becomes the budget
plus the mean and an output delay the budget less it. They set no driving
cells. And they come in one file for each grade and corner, because the
periods differ by grade and the means by corner. An example from
``hre_150_func_slow.sdc``::

  set_output_delay -max [expr {3.4 - $clk_core_arrival}] -clock clk_core $dem_outputs

Once the top level's tree is built, set ``::clock_tree_built`` to 1 before
reading them, so that they propagate the clocks. Clocks, case analysis,
loads, derates, the reset bounds and the crossing exceptions with their
reasons are as in the block's own files. In the top level they apply to
our ports where the top's ports carry the same names (as in the model
check), and otherwise they state the budgets that the block was closed to.
Between releases 1.1 and 2.0 only the ``set ..._arrival`` lines and the
name of the layout in the second line changed. In release 3.0 the
crossings' ``set_max_delay`` is one ``CORE_PERIOD``, and the functional
files stop with an error unless ``ADC_PERIOD`` is eight times
``CORE_PERIOD``. The two grades' files differ in those two values and their
comment lines alone.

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
     - 4 periods of the slower of clk_adc and clk_ring (240.6 ns at
       133 MHz, 213.3 ns at 150 MHz, with clk_ring at 20 MHz)
   * - ``rst_adc_n``
     - clk_adc, clk_core
     - 4 clk_adc periods (240.6 ns at 133 MHz, 213.3 ns at 150 MHz)
   * - ``rst_ring_n``
     - clk_ring, clk_core
     - 200 ns (4 clk_ring periods)

No release order is required. When resets overlap, the block behaves as for
each of them, and the last release starts the slowest sequence. At power-up
the top level holds all three together for 4 periods of the slower of
clk_adc and clk_ring with the clocks running and may release them in any
order. The ring serves frames from the third clk_ring edge after
``rst_ring_n`` rises, and the core clears its coefficient and delay-line
RAMs for 256 core cycles after ``rst_core_n`` rises (1.92 us at 133 MHz,
1.71 us at 150 MHz) and then applies the settings that the ring resends. A
reset of the ring alone returns every register to its reset value and stops
the block.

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

Chains 0, 2, 3, 5 and 7 hold 714 flops and chains 1, 4 and 6 hold 713
(5,709 in all, ``reports/scan_chains.txt``), which is every functional flop
of the block. The 83 spare flops lie on no chain, and the file leaves them
out. A metal change that takes one into use stitches it into a chain and
writes the file again (see Spare cells). A chain passes a lockup latch
(``sg13g2_dllrq_1``, open while scan_clk is low) where it goes from one
clock tree to another, and the file names each one as a comment between the
flops that it separates. That adds no shift cycle. Buffers and inverters
between two flops of a chain are left out of the file. An odd number of
inverters between two flops would be marked with STIL's ``!``, and the
current chains need none.

.. list-table:: Lockup latches (``reports/scan_chains.txt``)
   :header-rows: 1
   :widths: 50 50

   * - Chains
     - Lockup latches each
   * - 1 and 4
     - 1
   * - 0, 2, 3, 5 and 6
     - 2
   * - 7
     - 3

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
   * - Liberty, each grade and corner
     - the routed block under the same constraints and SPEF, port by port,
       within 20 ps
     - one arc of ``dem_i[0]`` changed in the 150 MHz slow model
   * - Liberty, against the other grade
     - the constraints named in the model's comment, so that a model read
       with the other grade's constraints is refused
     - the 133 MHz slow model read with the 150 MHz slow constraints
   * - SDC, each grade and corner
     - the mean arrivals of the routed layout, within 1 ps, and read with
       the block as one cell
     - the 150 MHz slow clk_core arrival changed
   * - SPEF, each corner
     - every driven net of the layout annotated, and a scaled file marked
     - the slow file's estimate mark removed, and one net's parasitics
       removed
   * - LEF
     - the layout's die, pins and supply shapes, the floorplan's notch and
       outline, and the side and layer that the floorplan's pin script
       gives each pin
     - one pin moved to another layer
   * - LEF, against release 2.1
     - the boundary of the 2.1 LEF (size, outline, obstructions, pins with
       their shapes, and pin order), antenna figures listed where they
       differ
     - the first pin moved by one track along its edge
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
