signoff-1: first whole sign-off of route-5's layout
===================================================

Sign-off run full-1 checked the ECO layout of run route-5 and the sources at commit 234931b, with every check of
the sign-off command. It took 24.5 minutes on 12 cores, and DRC alone ran for 24 of them. 26 checks passed, three
failed, the record check gave an error, and four did not apply (frozen, rebuilt, levels, faults)::

  FAIL  structure    5 of 6 items passed, 23 s
        fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, scan_lockup_2_0, ...
  FAIL  crossings    1 of 2 items passed, 62 s
        fail unlisted/func: 677 crossings with no [[crossing]] entry: rst_adc_n (asynchronous) to u_rs_adc.stage_q[1] ...
  FAIL  mutants      1 of 2 items passed, 338 s
        fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for hre: run once with --record, and commit it
  SIGNOFF FAIL hre (not signed off): 26 passed; failed: mutants, structure, crossings, record

Failures
--------

The structure check found the eight lockup latches that scan stitching puts where a chain passes from one clock
tree to another. They are intended, but the configuration did not list them. The crossing check found 677 crossings
without an entry. They fall into a few groups: the reset ports into their synchronizers, the out-of-reset flags of
both sides, the FIFO enable, acknowledge, overflow flag and Gray pointers, the toggles of both ring handshakes, the
words that those handshakes and the FIFO qualify, and one scan chain that ends on a FIFO word flop. We added an
allowance for ``scan_lockup_*`` and one crossing entry for each group, each with its reason, to the sign-off
configuration. A run of those two checks alone then passed::

  PASS  structure    7 of 7 items passed, 12 s
        note: latches that are listed: 8
  PASS  crossings    9 of 9 items passed, 20 s

The mutant check caught 21 of 30 against a bar of 26. The testbench has since gained the overflow test, the scan
run and a check of STATUS and ERRPOW right after a core reset, which catch 23. The seven survivors and the reasons
why no legal test reaches them are in ``signoff/pending``. No run has been recorded yet, so ``runs/signoff.csv`` does
not exist and the record check gives an error.

Figures
-------

=====================================================  ==============  ================
Figure                                                 full-1          Target
=====================================================  ==============  ================
setup slack, slow, func (ns)                           +0.580          0 or more
hold slack, fast, func and shift (ns)                  +0.087          0 or more
power, workload, typical corner (mW)                   124.6           --
of it in the nine RAMs (mW)                            55.0            --
static IR drop, worse rail, typical corner             0.13%           1.5% at most
DRC markers (without density rules)                    0               0
LVS                                                    pass            pass
line coverage                                          98.97%          90% at least
branch coverage                                        97.57%          90% at least
mutants caught                                         21 of 30        26 of 30
=====================================================  ==============  ================

The worst setup path is the H3 RAM read (``u_h3.u_ram_qo.u_mem/B_DOUT[11]`` to ``u_h3.u_lms.read_qo[11]``), as in
route-5. The IR drop is 1.57 mV on VSS and 1.27 mV on VDD, with each rail fed at the TopMetal2 crossings (418 points
on VDD, 410 on VSS). The mean clk_core arrival at the port registers is 2.369 ns at the slow corner, 1.508 ns at
typical and 1.035 ns at fast.

Not checked
-----------

Power and IR drop were taken at the typical corner. The configuration now asks for the slow corner, and that has not
run yet. DRC left out the kit's density rules, and no metal fill is drawn. The RAMs are black boxes to DRC and LVS.
The equivalence of the RTL and the netlist holds with ``scan_en`` and ``scan_mode`` at 0, and 395 of its 19,723
compare points rest on 20,000 random cycles, not on a proof. The testbench had no scan run yet, so scan_clk was
never toggled in simulation.
