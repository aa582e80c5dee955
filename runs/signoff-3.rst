signoff-3: whole sign-off of the closed layout with the ADC-gap RTL, recorded
=============================================================================

The third whole run (full-3) read the layout that ``make`` builds at commit 34fa1b0: the ADC-gap RTL, the fixed
outline, the ``dem_`` output registers held by their pins and the clock regions aligned once (the flow of run
route-10). It ran on 14 cores in 27.5 minutes with ``--record``, so ``runs/signoff.csv`` holds its figures::

  PASS  crossings    10 of 10 items passed, 65 s
  PASS  slack        36 of 36 items passed, 87 s
  PASS  gatesim      24 of 24 items passed, 195 s
  PASS  power        5 of 5 items passed, 256 s
  PASS  mutants      2 of 2 items passed, 269 s
  PASS  ir           2 of 2 items passed, 392 s
  PASS  lvs          11 of 11 items passed, 474 s
  PASS  drc          3 of 3 items passed, 1642 s
  SIGNOFF PASS hre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A partial run of the same layout before it (``--only`` on the logic, layout and timing groups) failed crossings
once: chain 7 of the new layout ends on ``u_ring.u_node.frame_addr[5]``, a clk_ring flop, so ``scan_out[7]``, which
the functional constraints time against clk_core, showed as an unlisted crossing. It carries data only while
shifting, and it is listed now as a static crossing in ``func`` beside the chain that ends on a FIFO word flop.

=====================================  ==============  ==============
Figure                                 signoff-2       signoff-3
=====================================  ==============  ==============
checks passed                          28              29
setup slack (ns)                       +0.580          +0.663
hold slack (ns)                        +0.087          +0.117
power at slow (mW)                     104.0           99.6
of it in the RAMs (mW)                 46.5            44.7
IR drop, worst rail                    0.135%          0.135%
line and branch coverage               99.2%, 98.2%    99.2%, 98.2%
mutants caught                         23 of 30        26 of 30
control mutants caught                 18 of 20        18 of 20
synthesized cells                      43,857          43,761
=====================================  ==============  ==============

Mutants
-------

The draw is the default one. Three of the seven survivors of signoff-2 are caught by checks that the testbench
added in existing runs, and four still survive:

=======  ========================================================  ===============================================
Mutant   Change                                                    Outcome
=======  ========================================================  ===============================================
5        ``u_h3.u_fir.mac_valid[1]`` stuck at 1                    survives: the accumulator also adds in idle
                                                                   cycles, but the replica is taken right after
                                                                   the last pair and the next slot loads afresh
10       ``plan_run_next`` stuck at 0 in ``u_seq.en_fe``           caught by adc_reset: STATUS.fifo_overflow after
                                                                   a ``rst_adc_n`` in idle, read at the exact
                                                                   snapshot
13       history bit of ``u_out.sample_q[2]`` inverted after its   survives: cycle 0, which shifts the bit out,
         clear                                                     always comes before cycle 3 once the output
                                                                   gate reopens
15       ``u_fe.x_valid`` never reset                              survives: it shifts only zeros into windows and
                                                                   DC estimates that the reset has zeroed
17       ``u_ring.u_status_handshake.request`` never reset         caught by resets: a core reset just before the
                                                                   ring loads a snapshot shows the old word
20       ``u_rs_core.stage_q[0]`` stuck at 1                       caught by resets: the first snapshot after a
                                                                   core reset arrives one clk_ring edge early
27       ``!plan_freeze_next`` stuck at 1 (H5 update gate)         survives: a clock-gate enable, power only
96       ``u_h3_control.runs`` stuck at 1 in ``adapt`` (control)   survives: an adapt bit that nothing reads while
                                                                   the canceller does not run
98       ``u_seq.en_out`` enable stuck at 1 (control)              survives: a clock-gate enable, power only
=======  ========================================================  ===============================================

The project's own checks ran on the same layout after it (``make checks checks-seen-to-fail`` and the floorplan
check on the ECO layout) and passed: scan shift through 8 chains of 712 and 713 flops, no unknown control output in
the four-state runs of the RTL and the netlist, idle power 6.0% of full load at slow (6.1% at typical), no
TopMetal2 shape, and utilization 51.74% over the L. Each was seen to fail on its broken input in the same run.

Not checked here: DRC ran without the density rules, and the RAMs are the kit's black boxes in DRC and LVS. The
testbench's checks for review rows G3, G4, G6 and G11 came after this run (commit 9a82f88).
