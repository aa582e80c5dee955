================================
Hairstreak-HRE integration notes
================================

``hre`` is handed to the top level as one hardened partition. These notes
give what the top level needs to place it, feed it and time against it.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - the routed block, with nothing on TopMetal2
   * - LEF
     - the L outline, pins and the notch as an open area
   * - Liberty
     - timing model at the slow and fast corners
   * - Netlist
     - the final netlist with scan chains
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - one file for each mode, ``func`` and ``shift``
   * - Trunk report
     - latency at each clock gate and the spread of arrivals in each region

Outline
=======

The block is an L. Its bounding box is 2,857.68 x 1,428.84 um, with the
south-west quarter (1,428.84 x 714.42 um) notched out for the ADC bank and
the harmonic mixers. The notch holds no rows, cells or wires of the block on
any layer. These figures come from the placement run (place-1), and the
routed run will confirm them.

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
TopMetal1 straps, and assumes a TopMetal2 strap of each rail at least every
100 um over the block. The top level's grid must keep that density. The
static IR drop of 2% per rail is shared: the block keeps within 1.5% from
its TopMetal1 pins, and the top level must keep its own drop to those pins
within 0.5%.

Clocks and resets
=================

clk_adc must be exactly 8 periods of clk_core from the same reference,
because the FIFO depth relies on equal rates. The two may have any phase.
clk_ring is asynchronous. The ADC bank must also keep ``adc_valid`` high
in every clk_adc cycle while the front end runs, because a gap shortens the
latency or restarts the front end ("Hairstreak-HRE interface", ADC input).

The top level balances the demodulator's clock to the mean clk_core arrival
at our flops and RAM clock pins. The budget puts the arrivals between about
2.0 and 2.45 ns at the slow corner before derating. The mean itself is to be
filled from the routed run.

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
