place-2: unconnected supply beside the notch
============================================

This run stopped in the placement stage on its supply check::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 43 part(s) with 59 cell and 0 block pins.
  The largest: (1296.480, 699.080) - (1304.160, 703.080) um, 4 cell and 0 block pins
  FLOW FAIL: supply VDD is not connected: PSM-0069

All cut-off cells sat in the first row above the notch. That row's lower rail lies on the notch's north edge, so half
of it fell inside the Metal1 routing blockage, and the grid generator left it out west of the notch's corner. Cells
placed there had no VDD.

We now leave that row out west of the corner, so that no rail touches the notch. It costs one row of 1,400 um. The
same run also showed that the supply check must follow ``global_connect`` in the placement stage, because cells added
by buffering and repair have no supply connection until then.
