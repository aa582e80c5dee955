signoff-2: whole sign-off with the crossing entries, recorded
=============================================================

The second whole run read the same layout as signoff-1 (route-5, ``build/hre/7_eco.*``) with the fixes that run
called for: the lockup latches under ``[[allow]]``, an entry for every clock-domain crossing, the testbench's new
overflow and scan runs, and power and IR drop at the slow corner. It ran at commit 792d9e0 on 14 cores in 25.9
minutes, with ``--record``, so ``runs/signoff.csv`` holds its figures::

  PASS  structure    7 of 7 items passed
  PASS  crossings    9 of 9 items passed
  PASS  gatesim      24 of 24 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF OPEN hre (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 signoff-1       signoff-2
=====================================  ==============  ==============
checks passed                          26              28
setup slack (ns)                       +0.580          +0.580
hold slack (ns)                        +0.087          +0.087
power (mW), corner                     124.6, typical  104.0, slow
of it in the RAMs (mW)                 55.0            46.5
IR drop, worst rail                    0.131%          0.135%
line and branch coverage               99.0%, 97.6%    99.2%, 98.2%
mutants caught                         21 of 30        23 of 30
=====================================  ==============  ==============

The only open item is the mutants bar. The seven survivors of the first draw are listed with their reasons in
``signoff/pending``: four act only on clock-gate enables or on the reset synchronizer's timing, and three change
nothing at the ports in legal operation. DRC ran without the density rules, and the RAMs are the kit's black boxes
in DRC and LVS.
