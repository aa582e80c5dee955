Runs
====

Slow corner (1.08 V, 125 C) with OCV derates and uncertainty, ideal clocks. Cell area counts standard cells without
the RAMs (819,622 um2). DRC is not counted before routing.

=====================  ==========  ========  ========  =========  ========  =====  ===========  =================
Run                    Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)   Record
=====================  ==========  ========  ========  =========  ========  =====  ===========  =================
place-1                place       -0.773    -21.4     -0.527     --        --     --           `place-1`_
place-2                place       failed    --        --         --        --     --           `place-2`_
place-3                place       -0.264    -5.2      -0.516     --        --     --           `place-3`_
place-4                place       -1.501    -48.5     -0.541     0.0995    --     694,803      `place-3`_
place-4, trial         place       +0.972    0.0       --         --        --     --           `place-3`_
=====================  ==========  ========  ========  =========  ========  =====  ===========  =================

.. _place-1: place-1.rst
.. _place-2: place-2.rst
.. _place-3: place-3.rst
