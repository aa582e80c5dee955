place-1: first placement of the full RTL
========================================

This was the first run of the whole flow on the full-size RTL (``TAPS`` = 16), from synthesis through global placement
on the L-shaped floorplan. It decided the cell count, the first outline and the first list of long paths.

Cell count
----------

The unit counts come from a second synthesis that keeps the five unit modules apart. The flat netlist that the flow
places is within 2% of it.

================  ============  ===========  ===============
Unit              Plan (cells)  Synthesized  Area (um2)
================  ============  ===========  ===============
``u_h3``          11,500        15,970       204,333
``u_h5``          11,500        15,934       203,743
``u_out``         3,000         2,936        45,851
``u_fe``          2,000         5,706        89,987
``u_seq``         2,000 [#]_    975          17,515
``u_ring``                      1,630        28,695
clocks, resets    1,000         15           539
top level                       19           172
total             31,000        43,185       590,835
================  ============  ===========  ===============

.. [#] The plan gives 2,000 for the sequencer and the ring together.

The flat netlist has 42,441 cells (584,787 um2) with 4,755 flops and 6,222 buffers and inverters. The cancellers are
39% over the plan and the front end nearly three times its share, so the total is 37% over. ``TAPS`` moves the count
little: 41,485 cells at 12 and 41,879 at 14, against 42,353 at 16 on the same revision. ``TAPS`` = 12 comes nearest
31,000, but only by 2%, so the overshoot is in the units' structure and not in the tap count.

Outline
-------

The floorplan sizes the L from the synthesized cell area, the area that the scan flops add (69,020 um2 for 4,755 flops)
and a growth share for the buffers, tree and repairs still to come. The first run used a growth share of 5% and read
51.9% over the L after placement, because placement alone (port buffers, timing-driven rebuffering, tie cells and
design repair) added 6.5%. The share is now 12%, which gives a die of 2,857.68 x 1,428.84 um, an L core of
3,013,938 um2, and 50.3% after placement, leaving room for the tree and hold repair.

Timing
------

The worst paths all ran inside the LMS update of one coefficient lane::

  Startpoint: u_h3.u_lms.read_io[20]$_DFF_P_
  Endpoint: u_h3.u_lms.upd_io[3]$_DFF_P_
       6    0.303    0.756    0.519    0.819 v rebuffer8052/X (sg13g2_buf_2)
       1    0.112    1.520    2.020    2.839 ^ _68403_/Y (sg13g2_a22oi_1)
                                    -0.773   slack (VIOLATED)

32 endpoints failed, all ``u_h3.u_lms.read_io[*]`` to ``u_h3.u_lms.upd_io[*]``, with 24 cells of logic. The
shifter gate ``_68403_`` had been placed in the channel of the other H3 pair, 350 um from the read register, and a
single-strength gate drove that wire.
