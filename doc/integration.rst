================================
Hairstreak-HRE integration notes
================================

``hre`` is handed to the top level as one hardened partition. These notes
give what the top level needs to place it, feed it and time against it.
Figures are from the routed layout of run route-5 and from sign-off run
full-1 of that layout.

Views
=====

``make handoff`` writes the views of the routed layout to
``build/hre/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - the routed block, with nothing on TopMetal2
   * - LEF
     - pins and obstructions, with the L outline drawn on the OVERLAP layer
       and the notch left open
   * - Liberty
     - timing models at the slow, typical and fast corners
   * - SPEF
     - parasitics of the routed block at the slow, typical and fast corners
   * - Netlist
     - the final netlist with scan chains
   * - SDC
     - one file for each mode, ``func`` and ``shift``

Outline
=======

The block is an L. Its bounding box is 2,918.16 x 1,459.08 um, with the
south-west quarter (1,459.08 x 729.54 um) notched out for the ADC bank and
the harmonic mixers. The L-shaped core is 3,143,299 um2. The notch holds no
rows, cells or wires of the block. In the block's own layout it is a
blockage on every layer, cut back by 0.5 um beside the ADC pins on Metal2
(the notch's north edge) and Metal3 (its east edge), so that the wires to
those pins can end on the notch's edge.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Ports
     - Edge
   * - ``clk_adc``, ``rst_adc_n``, ``adc_valid``, ``adc_data[47:0]``
     - east edge of the notch, near the inner corner
   * - ``adc_data[71:48]`` (H5 reference)
     - north edge of the notch, near the inner corner
   * - ``dem_valid``, ``dem_i``, ``dem_q``
     - east edge, in its lower part
   * - ``clk_ring``, ``rst_ring_n``, ``ring_in_*``, ``ring_out_*``
     - north edge, east of the H5 RAMs
   * - ``clk_core``, ``rst_core_n``
     - south edge, west end, next to the notch
   * - ``scan_*``
     - south edge

Power
=====

VDD and VSS pins are the block's vertical TopMetal1 straps. TopMetal2 over
the whole block belongs to the top level. The block's IR analysis feeds
each rail only where the top level's horizontal TopMetal2 straps cross our
TopMetal1 straps. It assumes these straps, measured from the block's
lower-left corner:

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

That gives 418 VDD and 410 VSS feed points, and sign-off run full-1 found
a drop of 0.13% at the typical corner with them. The top level's grid must
keep at least that density. The static IR drop of 2% per rail is shared.
The block keeps within 1.5% from its TopMetal1 pins, and the top level must
keep its own drop to those pins within 0.5%.

Clocks and resets
=================

clk_adc must be exactly 8 periods of clk_core from the same reference,
because the FIFO depth relies on equal rates. The two may have any phase.
clk_ring is asynchronous. The ADC bank must also keep ``adc_valid`` high
in every clk_adc cycle while the front end runs, because a gap shortens the
latency or restarts the front end ("Hairstreak-HRE interface", ADC input).

The top level balances the demodulator's clock to the mean clk_core arrival
at our port registers, which sign-off run full-1 measured as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Corner
     - Mean arrival
   * - slow (1.08 V, 125 C)
     - 2.369 ns
   * - typical (1.20 V, 25 C)
     - 1.508 ns
   * - fast (1.32 V, -40 C)
     - 1.035 ns

The ``dem_`` output budget of 3.4 ns is taken against that mean. The clock
report of run route-5, over all clk_core pins and with the late derate,
gives a mean late arrival of 2.479 ns at the slow corner.

Each reset can be asserted asynchronously and must be held at least
240.6 ns (``rst_core_n``, ``rst_adc_n``) or 200 ns (``rst_ring_n``). A reset
of the ring alone returns every register to its reset value and stops the
block.

Scan modes
==========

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
