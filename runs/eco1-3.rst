eco1-3: a seed sweep of the ECO testbench, its fix, and a third attempt at the mutant bar
=========================================================================================

No layout was built in this run. It tested the patched testbench of release 1.1 beyond its twelve fixed seeds,
fixed what that showed, and made a third attempt at the mutant bar that eco1-1 and release-2 left open.

Seed sweep of the patched testbench
-----------------------------------

Each of the twelve runs ran with seeds 100 to 299 on the 1.1 RTL, in the program that sign-off builds from the
patched sources, with no mutant on: 2,363 of 2,400 runs passed. saturation_delay failed for 37 of its 200 seeds,
for example::

  BENCH FAIL saturation_delay at 27282.823 ns: slot 447 with D = 24 carries entry 423, which came out before or
    was skipped (last entry out 438)

The same sweep of the 1.0 testbench on the 1.0 RTL passed all 2,400 runs.

A scratch copy of the testbench that prints each write of the delay line showed the RTL keeping the rule: D = 24
in every write up to pointer 88, D = 8 from pointer 89, and the age at 24 and then 8. The fault was the
testbench's. Its delivery check took D from the last open history of the scoreboard. The run lowers D from 24 to
8 by a DELAY write that may reach the core at one of two slot boundaries, so the scoreboard keeps one history for
each. The output of slot 446 was saturated to (-8192,-8192) in both, so both stayed open, and the last one already
had D = 8: entry 438. The output of slot 447 left only the history with D = 24, whose entry 423 lay behind 438.

Fix (commit d474845): each history carries its own last entry and D; the order rule (entries in order and once,
D2 - D1 silent slots after a raise, D1 - D2 entries skipped after a lowering) is judged in every open history,
those that break it are dropped, and the check fails only when none keeps it. A core reset carries the last
entry over. The check of the first word after ``rst_adc_n`` accepts the D of any open history.

After the fix:

- all 2,400 seeded runs pass on the 1.1 RTL;
- the twelve standard runs pass on the 1.1 RTL in Verilator and in the four-state simulator (``make
  eco1-bench-four-state``, 10 s, now part of ``make ci``);
- on the 1.0 RTL, eleven of the twelve standard runs still fail, with the first failing lines of eco1-1, and the
  changed check fires in core_reset::

    BENCH FAIL core_reset at 11502.541 ns: slot 185 with D = 150 carries entry 35, which came out before or was
      skipped (last entry out 176)

- two scratch copies of the 1.1 RTL fail: one whose stale test is ``delay > age_q + 1`` (a raise silences one slot
  too few) fails saturation_delay, idle_cycles and retune; one whose delay line applies a lowered D a slot late
  fails saturation_delay;
- sign-off of the patched sources (``make eco1-function``) catches 25 of 30 mutants and 18 of 20 in control, with
  the survivors of eco1-1.

Mutant bar: third attempt
-------------------------

The first attempt was the patched testbench itself (eco1-1: 25 of 30). The second added a check of the H5 update
clock in the freeze run, which caught 27 but reads a net inside the design, which sign-off's design check refuses
for the testbench; it was removed (eco1-1). The third ran the five survivors against the sweep above: the mutated
program that sign-off builds (``+signoff_mutant=N``), with the fixed testbench, every run at seeds 100 to 299.
None of the 12,000 runs failed. (A first pass of this sweep, before the fix, is not counted: it met the 37 false
failures of saturation_delay in every survivor, and no other failure in the 11,000 runs of the other eleven runs.)

Reading each survivor against the RTL gives the same result: no port shows it in any legal sequence of inputs.

=======  ==========================================  ==========================================================
Mutant   Change                                      Why no port shows it
=======  ==========================================  ==========================================================
5        ``u_h3.u_fir.mac_valid[1]`` stuck at 1      The accumulator also adds outside its pairs, but the
                                                     replica is captured in the cycle after the last pair,
                                                     and the next slot's first pair loads afresh. A slot whose
                                                     canceller does not run raises no ``rep_valid``, so the
                                                     combiner takes zero.
14       ``u_fe.x_valid`` never reset                It is 1 in one cycle of a sample slot. A core reset in
                                                     that cycle keeps the 1 while the front end's gate is
                                                     shut, and the first clock after the reset clears it, in
                                                     slot cycle 0, before the delay-line write and the
                                                     window shift that read it in cycle 2. The DC step that it
                                                     enables meets a zero shift and zero data after reset.
16       bit 2 of the slot history toggled in        The bit is read only by the finish in cycle 3, and the
         cycles 1 to 7                               shift in cycle 0 reloads it; the toggles in cycles 1 and
                                                     2 cancel. The slot counter jumps only to cycle 7, and the
                                                     output gate reopens only at a slot boundary, so cycle 0
                                                     always comes before cycle 3.
18       bit 3 of the delay line's write pointer     Toggled in the seven cycles between writes and at the
         toggled between writes                      write, so each stream writes and reads with one constant
                                                     offset of 0 or 8 (a stream's writes are 8 cycles apart).
                                                     A restart can change the offset, but from 1.1 on no slot
                                                     reads an entry of an earlier stream: the age is cleared
                                                     in the first slot without a word.
27       ``!plan_freeze_next`` stuck at 1 (H5        The update gate stays open while the canceller is frozen.
         update gate enable)                         The step, sum and update registers then run, but no
                                                     coefficient write (adapt is 0) and no FIR operand takes
                                                     their results, and the gate opens a slot ahead of the
                                                     first adapt after a freeze.
=======  ==========================================  ==========================================================

Of the five, 5, 16 and 27 act on the same sites as the survivors of release 1.0 (signoff-3), 14 is 1.0's survivor
15, and 18 is the one that the change itself made unobservable. Removing any of them would need a change of the
design or of the draw, which the project does not make. The bar is therefore missed after three different
attempts, and ``signoff/pending`` lists it with its figure and cause.
