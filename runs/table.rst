Runs
====

Placement runs give the slow corner (1.08 V, 125 C) with OCV derates and uncertainty and ideal clocks. Routed runs
that reached the ECO stage give sign-off's worst setup and hold slack over both modes and every corner, with
extracted parasitics and propagated clocks. route-3 and route-4 give the flow's own figures after repair at global
route. Cell area counts standard cells without fill and without the RAMs (819,622 um2). DRC is not counted before
routing. full-1 and full-2 are whole sign-off runs of route-5's layout and full-3 of route-10's flow on the
ADC-gap RTL, each with DRC of the GDS. eco1-1 and eco1-2 are the layout change of release 1.1 on route-10's routed
layout, and full-5 the whole sign-off of eco1-2 under the ECO's own configuration; their area includes the ECO's
82 cells. full-6 is the clean-checkout ``make signoff`` of both releases, and release-2 the release run of 1.1.
eco1-3 ran the testbench alone: a seed sweep, its fix, and a sweep of the mutant survivors. full-7 and release-3
repeat full-6 and release-2 at commit a343335. route-11 and route-12 lay out the release 2.0 netlist without and
with the spare cells (route-11's figures come from a sign-off of its layout without the testbench groups).
full-8 is the whole sign-off of route-12 and release-4 its release run, and full-9 and release-5 repeat them from
a clean checkout of commit 0c101fe; their area includes the spares. The g1 runs repeat the 2.0 stages from placement with one change each,
to find why 2.0 lost setup margin; their figures are the ECO stage's own, and the minimum over the seeds. eco2-1 to
eco2-5 are the change in metal of release 2.1 on the routed 2.0 layout. eco2-1 to eco2-3 give the ECO stage's
own figures, eco2-4 and eco2-5 sign-off's, from full-10 and full-11, the whole sign-off of each under the ECO's
configuration. Their area is that of 2.0, since the change adds no cell. full-12 is the clean-checkout ``make
signoff`` of both releases at commit a6e4d6e, and release-6 the release run of 2.1 on its build. From release 3.0 on
the clk_core period is 6.666 ns unless the row names 133 MHz. The trial-1 runs place the 2.1 netlist at 6.666 ns with
the 2.1 flow, with the placement fixes, and two pipeline variants that were not taken. route-13 and route-14 lay out
release 3.0; full-13 and full-14 are their whole sign-offs at 150 MHz and full-15 that of route-14 at 133 MHz.
full-16 is the clean-checkout ``make signoff`` of commit b2701f4 at both grades, and release-7 and release-8 the
release runs of the 133 and the 150 MHz grade on its build. Release 3.1 keeps route-14's layout with a new
testbench (run record bench-1, a seed sweep of the testbench alone): full-17 and full-18 are its whole sign-offs at
150 and 133 MHz, full-19 the clean-checkout ``make signoff`` at both grades, and release-9 and release-10 the release
runs on that build. Release 4.0 is one new layout with fine clock gates (run record power-1): trial-2 and trial-3
re-run the 3.1 netlist from the ECO and from the clock stage, trial-4 to trial-10, route-15 and route-16 lay out the
4.0 netlist, trial-6 and trial-7 only to the clock stage, and route-16 is the released layout. The figures of these
rows are the sizing-recovery stage's own, at 6.666 ns. full-20 and full-21 are route-15's whole sign-offs at 150 and
133 MHz, full-22 and full-23 route-16's, full-24 the clean-checkout ``make signoff`` at both grades, and release-11
and release-12 the release runs. Release 4.1 is one new layout with the clock slew held to 150 ps (run record
harden-1): trial-11 to trial-13 lay out the 4.0 netlist with the new constraints and trees and were judged by their
clock figures at the routed stage, so their rows give no slack, and route-17 is the released layout. full-25 is
route-17's whole sign-off at 150 MHz with the testbench of 4.0, full-26 and full-27 its record runs at 150 and
133 MHz, full-28 and full-29 the clean-checkout ``make signoff`` at both grades of commits cf3f401 and 79b6516, and
release-13 and release-14 the release runs on full-28's build. full-30 is the clean-checkout ``make signoff`` of
commit 3a04f89, the release commit, and release-15 and release-16 the release runs on its build. full-31 is the
clean-checkout ``make signoff`` of commit e461ae1, whose changes after 3a04f89 are records alone. size-1 is
sign-off's size check alone at both grades on the 4.1 netlist, with the planned 31,000 cells of the limits (run record
limits-1), in the second table.

=====================  ==========  ========  ========  =========  ========  =====  ===========  =================
Run                    Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)   Record
=====================  ==========  ========  ========  =========  ========  =====  ===========  =================
place-1                place       -0.773    -21.4     -0.527     --        --     --           `place-1`_
place-2                place       failed    --        --         --        --     --           `place-2`_
place-3                place       -0.264    -5.2      -0.516     --        --     --           `place-3`_
place-4                place       -1.501    -48.5     -0.541     0.0995    --     694,803      `place-3`_
place-4, trial         place       +0.972    0.0       --         --        --     --           `place-3`_
route-1                eco         +0.350    0.0       +0.122     0         0      820,940      `route-1`_
route-2                eco         +0.412    0.0       +0.122     0         0      816,411      `route-2`_
route-3                final       +0.491    0.0       +0.039     0         0      812,946      `route-3`_
route-4                final       +0.495    0.0       +0.099     0         0      807,432      `route-3`_
route-5                eco         +0.580    0.0       +0.087     0         0      816,983      `route-5`_
full-1                 signoff     +0.580    0.0       +0.087     --        0      816,983      `signoff-1`_
full-2                 signoff     +0.580    0.0       +0.087     --        0      816,983      `signoff-2`_
route-6                eco (flow)  +0.190    0.0       +0.125     0         0      814,921      `route-6`_
route-7                route       -3.306    --        +0.088     1,072     --     --           `route-6`_
route-8                eco (flow)  +0.193    0.0       +0.117     0         0      813,976      `route-6`_
route-9                eco (flow)  +0.328    0.0       +0.118     0         0      816,571      `route-9`_
route-10               eco         +0.663    0.0       +0.117     0         0      806,740      `route-10`_
full-3                 signoff     +0.663    0.0       +0.117     --        0      806,740      `signoff-3`_
full-4, clean clone    signoff     +0.663    0.0       +0.117     --        0      806,740      `release-1`_
release-1              release     +0.663    0.0       +0.117     --        0      806,740      `release-1`_
eco1-1                 eco1        +0.663    0.0       +0.117     --        0      807,760      `eco1-1`_
eco1-2                 eco1        +0.663    0.0       +0.117     --        0      807,780      `eco1-1`_
full-5                 signoff     +0.663    0.0       +0.117     --        0      807,780      `eco1-1`_
full-6, 1.0            signoff     +0.663    0.0       +0.117     --        0      806,740      `release-2`_
full-6, 1.1            signoff     +0.663    0.0       +0.117     --        0      807,780      `release-2`_
release-2, 1.1         release     +0.663    0.0       +0.117     --        0      807,780      `release-2`_
eco1-3                 testbench   --        --        --         --        --     --           `eco1-3`_
full-7, 1.0            signoff     +0.663    0.0       +0.117     --        0      806,740      `release-3`_
full-7, 1.1            signoff     +0.663    0.0       +0.117     --        0      807,780      `release-3`_
release-3, 1.1         release     +0.663    0.0       +0.117     --        0      807,780      `release-3`_
route-11               eco         +0.308    0.0       +0.127     0         0      818,130      `route-11`_
route-12               eco         +0.312    0.0       +0.127     0         0      829,950      `route-11`_
full-8, 2.0            signoff     +0.312    0.0       +0.127     --        0      829,950      `release-4`_
release-4, 2.0         release     +0.312    0.0       +0.127     --        0      829,950      `release-4`_
full-9, 2.0            signoff     +0.312    0.0       +0.127     --        0      829,950      `release-4`_
release-5, 2.0         release     +0.312    0.0       +0.127     --        0      829,950      `release-4`_
g1, control            eco (flow)  +0.020    0.0       +0.122     0         --     829,950      `g1-ram-paths`_
g1, nospares           eco (flow)  +0.273    0.0       +0.122     0         --     818,130      `g1-ram-paths`_
g1, seeds 2 to 4       eco (flow)  +0.165    0.0       +0.118     0         --     --           `g1-ram-paths`_
g1, flag               eco (flow)  +0.737    0.0       +0.119     0         --     --           `g1-ram-paths`_
g1, pinned             eco (flow)  +0.613    0.0       +0.027     0         --     --           `g1-ram-paths`_
g1, both, seeds 1-4    eco (flow)  +0.449    0.0       +0.092     0         --     --           `g1-ram-paths`_
eco2-1                 eco2        +0.020    0.0       +0.122     --        0      829,950      `eco2-1`_
eco2-2, nets held      eco2        +0.020    0.0       +0.122     --        0      829,950      `eco2-1`_
eco2-3, Metal1-4       eco2        -0.016    -0.016    +0.122     --        0      829,950      `eco2-1`_
eco2-4, one buffer     eco2        +0.312    0.0       +0.127     --        0      829,950      `eco2-1`_
full-10, 2.1           signoff     +0.312    0.0       +0.127     --        0      829,950      `eco2-1`_
eco2-5, two buffers    eco2        +0.312    0.0       +0.127     --        0      829,950      `eco2-1`_
full-11, 2.1           signoff     +0.312    0.0       +0.127     --        0      829,950      `eco2-1`_
full-12, 2.0           signoff     +0.312    0.0       +0.127     --        0      829,950      `release-6`_
full-12, 2.1           signoff     +0.312    0.0       +0.127     --        0      829,950      `release-6`_
release-6, 2.1         release     +0.312    0.0       +0.127     --        0      829,950      `release-6`_
trial-1, 2.1 flow       place       -0.392    -2.083    -0.519     --        --     --           `trial-1`_
trial-1, fixes         place       -0.351    -0.671    -0.540     --        --     --           `trial-1`_
trial-1, variant 1     place       -0.196    -0.622    -0.527     --        --     --           `trial-1`_
trial-1, variant 2     place       -0.258    -0.546    -0.535     --        --     --           `trial-1`_
route-13               eco (flow)  +0.282    0.0       +0.094     0         0      --           `route-13`_
full-13, 150 MHz       signoff     +0.513    0.0       +0.122     --        0      836,870      `route-13`_
route-14               eco (flow)  +0.530    0.0       +0.119     0         0      --           `route-13`_
full-14, 150 MHz       signoff     +0.620    0.0       +0.122     --        0      837,630      `route-13`_
full-15, 133 MHz       signoff     +1.472    0.0       +0.122     --        0      837,630      `route-13`_
full-16, 133 MHz       signoff     +1.472    0.0       +0.122     --        0      837,630      `release-7`_
full-16, 150 MHz       signoff     +0.620    0.0       +0.122     --        0      837,630      `release-7`_
release-7, 133 MHz     release     +1.472    0.0       +0.122     --        0      837,630      `release-7`_
release-8, 150 MHz     release     +0.620    0.0       +0.122     --        0      837,630      `release-7`_
full-17, 150 MHz       signoff     +0.620    0.0       +0.122     --        0      837,630      `release-9`_
full-18, 133 MHz       signoff     +1.472    0.0       +0.122     --        0      837,630      `release-9`_
full-19, 133 MHz       signoff     +1.472    0.0       +0.122     --        0      837,630      `release-9`_
full-19, 150 MHz       signoff     +0.620    0.0       +0.122     --        0      837,630      `release-9`_
release-9, 133 MHz     release     +1.472    0.0       +0.122     --        0      837,630      `release-9`_
release-10, 150 MHz    release     +0.620    0.0       +0.122     --        0      837,630      `release-9`_
trial-2                recover     +0.091    0.0       +0.105     0         0      --           `power-1`_
trial-3                recover     +0.063    0.0       +0.132     0         0      --           `power-1`_
trial-4                recover     +0.022    0.0       +0.125     0         0      --           `power-1`_
trial-5                recover     +0.031    0.0       +0.122     0         0      --           `power-1`_
trial-6                cts         +0.523    0.0       +0.100     --        --     --           `power-1`_
trial-7                cts         +0.549    0.0       +0.100     --        --     --           `power-1`_
trial-8                recover     +0.073    0.0       +0.132     0         0      --           `power-1`_
trial-9                recover     +0.082    0.0       +0.130     0         0      --           `power-1`_
route-15               recover     +0.076    0.0       +0.085     0         0      --           `power-1`_
full-20, 150 MHz       signoff     +0.397    0.0       +0.107     --        0      810,434      `power-1`_
full-21, 133 MHz       signoff     +1.249    0.0       +0.107     --        0      810,434      `power-1`_
trial-10               recover     +0.048    0.0       +0.041     0         0      --           `power-1`_
route-16               recover     +0.142    0.0       +0.080     0         0      --           `power-1`_
full-22, 150 MHz       signoff     +0.444    0.0       +0.083     --        0      808,816      `release-11`_
full-23, 133 MHz       signoff     +1.296    0.0       +0.083     --        0      808,816      `release-11`_
full-24, 133 MHz       signoff     +1.296    0.0       +0.083     --        0      808,816      `release-11`_
full-24, 150 MHz       signoff     +0.444    0.0       +0.083     --        0      808,816      `release-11`_
release-11, 133 MHz    release     +1.296    0.0       +0.083     --        0      808,816      `release-11`_
release-12, 150 MHz    release     +0.444    0.0       +0.083     --        0      808,816      `release-11`_
trial-11               route       --        --        --         --        --     --           `harden-1`_
trial-12               route       --        --        --         --        --     --           `harden-1`_
trial-13               route       --        --        --         --        --     --           `harden-1`_
route-17               recover     +0.093    0.0       +0.117     0         0      --           `harden-1`_
full-25, 150 MHz       signoff     +0.427    0.0       +0.120     --        0      818,285      `release-13`_
full-26, 150 MHz       signoff     +0.427    0.0       +0.120     --        0      818,285      `release-13`_
full-27, 133 MHz       signoff     +1.279    0.0       +0.120     --        0      818,285      `release-13`_
full-28, 133 MHz       signoff     +1.279    0.0       +0.120     --        0      818,285      `release-13`_
full-28, 150 MHz       signoff     +0.427    0.0       +0.120     --        0      818,285      `release-13`_
full-29, 133 MHz       signoff     +1.279    0.0       +0.120     --        0      818,285      `release-13`_
full-29, 150 MHz       signoff     +0.427    0.0       +0.120     --        0      818,285      `release-13`_
release-13, 133 MHz    release     +1.279    0.0       +0.120     --        0      818,285      `release-13`_
release-14, 150 MHz    release     +0.427    0.0       +0.120     --        0      818,285      `release-13`_
full-30, 133 MHz       signoff     +1.279    0.0       +0.120     --        0      818,285      `release-13`_
full-30, 150 MHz       signoff     +0.427    0.0       +0.120     --        0      818,285      `release-13`_
release-15, 133 MHz    release     +1.279    0.0       +0.120     --        0      818,285      `release-13`_
release-16, 150 MHz    release     +0.427    0.0       +0.120     --        0      818,285      `release-13`_
full-31, 133 MHz       signoff     +1.279    0.0       +0.120     --        0      818,285      `release-13`_
full-31, 150 MHz       signoff     +0.427    0.0       +0.120     --        0      818,285      `release-13`_
=====================  ==========  ========  ========  =========  ========  =====  ===========  =================

=====================  ==========  =============  ==============  ==========  ========  =================
Run                    Check       Netlist cells  Counted cells   Bar         Verdict   Record
=====================  ==========  =============  ==============  ==========  ========  =================
size-1, 133 MHz        size        41,085         39,892          46,500      PASS      `limits-1`_
size-1, 150 MHz        size        41,085         39,892          46,500      PASS      `limits-1`_
=====================  ==========  =============  ==============  ==========  ========  =================

.. _place-1: place-1.rst
.. _place-2: place-2.rst
.. _place-3: place-3.rst
.. _route-1: route-1.rst
.. _route-2: route-2.rst
.. _route-3: route-3.rst
.. _route-5: route-5.rst
.. _signoff-1: signoff-1.rst
.. _signoff-2: signoff-2.rst
.. _route-6: route-6.rst
.. _route-9: route-9.rst
.. _route-10: route-10.rst
.. _signoff-3: signoff-3.rst
.. _release-1: release-1.rst
.. _eco1-1: eco1-1.rst
.. _release-2: release-2.rst
.. _eco1-3: eco1-3.rst
.. _release-3: release-3.rst
.. _route-11: route-11.rst
.. _release-4: release-4.rst
.. _g1-ram-paths: g1-ram-paths.rst
.. _eco2-1: eco2-1.rst
.. _release-6: release-6.rst
.. _trial-1: trial-1.rst
.. _route-13: route-13.rst
.. _release-7: release-7.rst
.. _release-9: release-9.rst
.. _power-1: power-1.rst
.. _release-11: release-11.rst
.. _harden-1: harden-1.rst
.. _release-13: release-13.rst
.. _limits-1: limits-1.rst
