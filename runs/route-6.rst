route-6 to route-8: the output unit by its pins
================================================

In route-5 the placer drew the registers of ``u_out`` north-east of the gate hub, centred at (1981, 978) um,
between the replica sources of both cancellers. Its output registers ended 1.51 mm on average from the ``dem_``
pins on the east edge, and its subtract stage 0.8 mm from the delay-line RAM on the south edge. The specification
places the unit in the south-east of the short leg.

The combiner is a pipeline, and each stage has a place of its own in the data flow. The capture registers take
84 bits of replica from the FIR accumulators of both cancellers, which sit south-east of the hub, over a whole
cycle of wire. The subtract stage meets the replica sum with the delayed sample from the RAM's read registers. The
output registers drive the 29 ``dem_`` pins, whose 3.4 ns output budget is the only outside limit on these paths,
and two register stages carry the three error-sign bits back to both LMS units. So the replicas are best captured
where they meet, the subtract stage over the RAM's read pins, and the output registers beside their pins.

With the outline fixed in the floorplan, a rebuild of route-5's netlist gave route-5's placed DEF byte for byte,
so route-5 serves as the before. Three floorplans were tried on that netlist:

- route-6 moved the delay-line RAM to the east end of the south edge, under the ``dem_`` pins, and kept the flops
  that drive the ``dem_`` ports in a band 20 to 60 um inside the east edge beside the pins. The flops are found
  from the ports, through the buffers and inverter pairs that synthesis put after some of them.
- route-7 also held every other register of ``u_out`` in the pocket between that RAM and the H3 stack.
- route-8 kept the band and left the RAM in the middle of the short leg's south edge, where it was.

route-7 stopped at global route. The layout tool keeps other cells out of a region (none lay inside either box),
so the unnamed gates of ``u_out`` stayed outside the pocket that held its registers, and the error-power
monitor's multiply-accumulate ran out and back::

  u_out     -3.689    15    29  u_out.u_monitor.cross_i_q[*] -> u_out.u_monitor.energy_q[*]
  FLOW FAIL: setup misses by 3.306 ns at global route

Global routing also left 87 gcell edges with more wires than free tracks (1,072 tracks) around the pocket.

Its clock branch also became the longest from the hub, about 1.6 mm, and every other branch was padded to it. The
tree stage put the latest sink at 3.03 ns, against 2.60 ns for route-5::

  cts: out    branch of  6 buffers with 0 pads, last buffer at 1.928 ns, out at 1.928 ns
  cts: out     448 sinks,  0 pads, late arrivals 2.762 to 3.031 ns

route-6 met timing but pulled the pipeline apart. Its stages spread along the diagonal through the H3 logic, and
the monitor split between the pins and the ring, so that the monitor's own path lost 0.33 ns and the nets of
``u_out`` grew by 56 mm. In route-8 the pipeline follows the data flow. The capture registers sit beside the
replica sources, the sum and subtract stages step down toward the RAM, the subtract stage ends over the RAM's read
registers, and the output registers stay in the band.

Result
------

Figures from each run's ECO stage, with its own extraction (the kit's rules, capacitance at 112% for the slow
corner and 88% for the fast one) and the func constraints. The nets of ``u_out`` are those on its named registers
and RAM and on the unnamed gates in the fan-in of their data pins, with the repair buffers on them, leaving out
clock, reset and scan pins.

=====================================================  ===============  ===============  ===============
Figure                                                 route-5          route-6          route-8
=====================================================  ===============  ===============  ===============
``dem_`` setup, slow (ns)                              1.449            2.410            2.293
``dem_`` hold, fast (ns)                               0.230            0.187            0.187
delay-line read, RAM to read register, slow (ns)       1.012            1.031            1.556
delayed sample to the subtract stage, slow (ns)        1.083            0.963            1.304
error sign to the LMS units, setup slow (ns)           5.670            5.756            5.617
error sign to the LMS units, hold fast (ns)            0.187            0.194            0.182
monitor, products to the energy sum, slow (ns)         0.521            0.190            0.902
output registers to their pins, mean (um)              1,510            79               77
wire length, total (mm)                                2,743.4          2,803.8          2,667.4
wire length, nets of ``u_out`` (mm)                    217.8            274.2            249.7
worst setup and hold of the design (ns)                0.367, 0.067     0.190, 0.125     0.193, 0.117
clk_core insertion and skew (ns)                       2.601, 0.452     2.609, 0.372     2.721, 0.389
=====================================================  ===============  ===============  ===============

We keep route-8's floorplan. With the output registers held by their pins, the RAM in the middle of the south
edge is already where its reads meet the combiner, and moving it under the pins stretched the unit instead. The
output port gains 0.84 ns and the RAM read 0.54 ns, and the total wire length falls by 76 mm. The nets of
``u_out`` grow by 32 mm, since the replicas and the outputs now travel the length of the short leg. The output
hold margin at the fast corner falls by 43 ps with the shorter wire to the pin.

route-8 failed the clock report. Its latest sink was an H5 update register, and the cause lay in the tree stage
(see route-9). The worst paths of the design lie outside ``u_out`` in all three runs (in route-8 the H5 RAM's
write path). Sign-off was not run on these layouts, and the figures above were read by a scratch script, not by
sign-off.
