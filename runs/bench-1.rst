bench-1: the testbench of release 3.1
======================================

Release 3.1 changes the testbench alone, to close the weaknesses that release 3.0 listed: the 150 MHz runs missed
mutant 17 (the status handshake's request without its reset), the check of the first ring frame after a ring reset
failed when the release fell on a clk_ring edge, the test header followed only all three resets together, and
STATUS.clipped was never read back as the interface tells firmware to. The RTL, the model, the constraints and the
layout are those of release 3.0. The testbench keeps its twelve runs, the most that sign-off takes, so every new
probe is a phase of the resets or the saturation_delay run.

What changed
------------

- Resets run: 16 load probes that wait for a rising status request and assert ``rst_core_n`` in the last core
  cycle before the ring loads the snapshot, next to the 16 of 3.0 that take any toggle. At 6.666 ns the 3.0 probes
  met only falling requests, where the request has nothing to clear.
- Resets run: the test header now follows ``rst_ring_n`` alone. In 3.0 the probe flag was read by a forked task
  after ``reset_in_traffic`` had already cleared it, so the 136 headers of a run all came after the resets
  together. Away from a clk_ring edge the header at the second edge must be ignored and the first frame, now with
  no gap, must come at the third. A release exactly on a clk_ring edge may be counted from that edge or the next
  ("Hairstreak-HRE interface", Resets): the header may then be served, checked byte for byte, or ignored, and a
  frame at the third edge must be served either way. Three directed releases on an edge cover both.
- Resets run: first accesses counted per reset kind, and a run fails if any single reset kind was never checked.
  On every other ``rst_core_n`` alone a read is timed to the first snapshot's load edge (must read 0) or one edge
  later (must read 01), and on every other ``rst_ring_n`` alone the first frame is a read of STATUS (must read 0).
- Every run: ``dem_*`` and ``ring_out_*`` must be 0 1 ps after the fall of their reset.
- saturation_delay run: a 250 us phase in which words clip at random while the testbench polls STATUS by the
  interface's read-back procedure (read CTRL and write it back only after a read of 1, next read 15 to 17 clk_ring
  periods later). Every clip must be shown by a later read or erased by a clear that a read of 1 covered, every read
  of 1 needs a clip since the last clearing edge, some reads of 1 are read again or followed by a write of another
  register and must still read 1, and the clips at a clearing edge and one edge before it are decided by the next
  read alone. A read 16 clk_ring periods after a ring release must show the flag cleared.
- saturation_delay run: the 3.0 probe for a snapshot between a clear and the next clipped output failed on 57 of
  seeds 100 to 199 at 6.666 ns, where 16 clk_ring periods lie within 80 ps of 15 slots and one alignment holds for
  tens of microseconds. Its trials now run for at least 150 us, with the probe unchanged.
- The review's findings T1 to T13 ("Hairstreak-HRE design review", Review of the release 3.1 testbench) came after
  the first version and are in.

Seed 6 of the resets run and seed 9 of saturation_delay print (7.518 ns, then 6.666 ns)::

  16 of 16 load probes on a rising request judged at the load                                  (16 of 16)
  first accesses after rst_core_n alone: 71 first snapshots seen to the clk_ring edge          (64)
  first accesses after rst_core_n alone: the first load pinned 40 times by a read at the load edge (0)
    and 42 times one edge later (01)                                                           (38 and 41)
  first accesses after rst_adc_n alone: 136 first entries at the sixth clk_adc edge            (136)
  first accesses after rst_ring_n alone: 137 frames at the third clk_ring edge, 136 headers ignored at the second
  first accesses after rst_ring_n alone: 68 reads of STATUS at the third clk_ring edge seen as 0
  2 releases of rst_ring_n on a clk_ring edge: 2 counted from that edge, 0 from the next, 1 first frames served
    at the third edge
  STATUS.clipped polled: 121 clips planned, 318 reads judged (57 of 1), 34 clears, 42 H5_MASK writes
    (203 clips, 306 reads, 66 of 1, 38 clears, 45 writes)
  STATUS.clipped polled: 80 clips shown by a later read, 41 erased after a read of 1, 0 lost   (127, 76, 0)
  STATUS.clipped polled: decided by the next read alone, 4 clips at a clearing edge and 4 one edge before it,
    5 reads of 1 read again and 18 after an H5_MASK write                                      (4, 3, 10, 18)
  STATUS.clipped: read 16 clk_ring periods after rst_ring_n rose as 00

Seed 143 at 6.666 ns and seed 531 at 7.518 ns, which failed the 3.0 testbench, pass: each meets one release on an
edge by chance (at 668.458 us and 1354.612 us) besides the directed ones, and the header was served each time. Both
simulators settle a release on an edge the same way, counted from that edge, so the branch in which the header is
ignored after an edge release has not run.

Bad copies
----------

Each new check was seen to fail on a copy of the RTL with the fault that it is for, with the final testbench, in
the compiled simulator, at both periods (first line of the first failing run at 7.518 ns):

==============  ============================================  ========  ==========  =====================================
Copy            Fault                                         resets    saturation      First line at 7.518 ns
==============  ============================================  ========  ==========  =====================================
mutant 17       status request without its reset              fails     passes      register 08 reads 0000000e, but the
                                                                                    snapshot it sees (cleared) holds
                                                                                    00000000
sync_short      ring reset synchronizer one stage short       fails     passes      ring_out byte 0 of frame to 01 came
                                                                                    1 ticks after it was driven, not 2
sync_long       ring reset synchronizer one stage long        fails     fails       ring_out byte 0 of frame to 0a
                                                                                    missing
late_load       status request synchronizer one stage long    fails     fails       register 08 reads 00000000, but the
                                                                                    snapshot it sees (taken 3 clk_core
                                                                                    edges after the core reset) holds
                                                                                    00000001
ring_keep       ring keeps its snapshot through a ring reset  fails     fails at    register 08 reads 0000000e, but the
                                                                        6.666 ns    snapshot it sees (cleared) holds
                                                                                    00000000
sync_out        dem_* cleared at the next edge, not at once   fails     fails       dem_valid 0 dem (-169,147) just
                                                                                    after rst_core_n fell
read_clears     a STATUS read clears the clipped flag         passes    fails       STATUS reads 06, but clipped is 1 in
                                                                                    the snapshot
any_register    any register delivery clears the flag         passes    fails       as read_clears
clear_wins      a clear beats a clip at its edge              passes    fails       as read_clears
late            the flag cleared a core cycle late            passes    fails       as read_clears
early           the flag cleared when cfg_valid rises         passes    fails       STATUS reads 26, but clipped is 0 in
                                                                                    the snapshot
resend_late     the resend after a reset sends CTRL last      fails     fails       16 clk_ring periods after rst_ring_n
                                                                                    rose, STATUS reads 20 with clipped
                                                                                    still set
resend_keeps    no resend of CTRL after a ring reset          fails     fails       as resend_late
==============  ============================================  ========  ==========  =====================================

Every copy fails at both periods in the runs marked (resets and saturation_delay, seeds 6 and 9), except ring_keep, whose saturation_delay run fails at 6.666 ns
only. The clipped copies fail the per-read check of 3.0 first. The poller's own checks were seen to fail on them in a
copy of the testbench that prints every failure beyond the first 20 (build folder only): a read of 1 read again
reads 0 (read_clears, 8 times at 7.518 ns, 7 at 6.666 ns), a read after an H5_MASK write reads 0 (any_register, 5
and 8), a clip at the clearing edge does not show (clear_wins, 4 and 3); resend_late fails the read at 16 periods
alone in the saturation_delay run, where the 3.0 read 2 us after the release passes.

Mutant 17 is also caught in sign-off's own mutated bench with ``+signoff_mutant=17`` at both periods, and by the
four-state simulator at both periods.

Survivors 5, 14, 18 and 27
--------------------------

Each was run as a passive twin of the real RTL, sign-off's mutated netlist with the mutant on, fed the same inputs
as the real RTL, with ``dem_*`` compared at every core cycle and ``ring_out_*`` at every ring cycle: the twelve
runs at both periods, and a random run (seeds 30 to 39 at both periods, 150 steps each of CTRL, band, mask, D and
LMS writes, freezes at random slot cycles, each reset alone, a core reset while ``u_fe.x_valid`` is 1, gaps of 1 to
24 words and ``clk_adc`` pauses). The comparison was seen to fail with mutant 1. 15 of the 80 random runs were
killed for memory before their summary and count for nothing.

==========  ======================  ================  =================================================
Survivor    Cycles compared         Port differences  Cycles with the mutated register different
==========  ======================  ================  =================================================
5           819,864 + 306,644       0                 391,504 + 206,034
14          819,864 + 306,644       0                 1,666 + 284
18          819,864 + 306,644       0                 441,699 + 148,005
27          819,864 + 326,809       0                 4,880 + 45,469
==========  ======================  ================  =================================================

Each mutant is reached, and none reaches a port, for these reasons, read again from the current RTL:

- 5 (``u_h3.u_fir.mac_valid[1]`` stuck at 1): the accumulator also adds in cycles without a pair, but every token
  that issues pair 0 carries ``acc_first``, which zeroes the base, and pairs 1 to 7 follow back to back. The
  combiner reads the sum only on ``rep_valid``, between the cycle after pair 7 and ``8s+16``, when it holds only
  real pairs.
- 14 (``u_fe.x_valid`` without reset): it can hold 1 through a core reset, but every reader is qualified by a flop
  that the same reset clears (the DC step by ``dc_shift_q``, the window by ``slot_run``, the delay-line write by
  ``write_slot``), and the regional gates open together at the first edge after the release, where ``x_valid``
  reloads 0.
- 18 (bit 3 of the delay line's write pointer inverted on a write): bit 3 also toggles on every hold edge, so the
  pointer still steps by one each slot and differs from the real one by a constant 0 or 8. The constant changes only
  where the write spacing is not 8 edges, which no stream contains, and a slot reads only entries of its own stream,
  which share the offset.
- 27 (H5 ``!plan_freeze_next`` stuck at 1): the update gate opens while the canceller is on and frozen, but the
  update pipeline has no feedback and reaches the RAM and the FIR only through ``sum_write``, which ``adapt`` still
  holds off while frozen. The real gate opens a slot ahead of the first adapting slot, so both refill the pipeline
  before any use.

No test was added for them, and the design was not changed. They stay the survivors that the bar allows for.

The control draw leaves 96 and 98, as in every release since 1.0 (run record signoff-3). 96 holds ``runs`` at 1 in
H3's ``adapt``, which then rises at boundaries of slots that the canceller does not run, where nothing reads it. 98
holds the output region's clock-gate enable ``en_out`` open, which costs power and changes no value. The same twin
compared the twelve runs at both periods with each of them on (819,864 cycles each) and found no port difference;
their causes were not read again from the RTL beyond that.

Seed sweep
----------

``scripts/seed_sweep.py`` ran the resets and saturation_delay runs on seeds 1000 to 1499 at each period in the
compiled simulator, four at a time, with the testbench of release 3.0 and with the final one. These seeds were not
run before the testbench was final. Seeds 100 to 199 of both runs were swept while the probes were written.

===================  ========  ===============================  ===============================
Run                  Period    3.0 testbench, failed of 500     3.1 testbench, failed of 500
===================  ========  ===============================  ===============================
resets               7.518 ns  1 (seed 1113)                    0
resets               6.666 ns  3 (seeds 1097, 1163, 1334)       0
saturation_delay     7.518 ns  0                                0
saturation_delay     6.666 ns  296                              0
===================  ========  ===============================  ===============================

Every failure of the 3.0 testbench is one of the two faults above: the resets run failed with ``ring_out byte 0 of
frame to 01 came 0 ticks after it was driven, not 2`` on a ring release that fell on a clk_ring edge, and
saturation_delay with ``no snapshot between a clear and the next clipped output was read in 24 trials``. The
slowest run of the 3.1 testbench took 11.9 s (resets) and 1.5 s (saturation_delay), against 14.9 s and 0.6 s for
3.0. Seeds 100 to 199 of both runs at both periods also passed on the final testbench.

A sample of the same seeds, 1000 to 1009 of both runs at both periods, passed in the four-state simulator (40 of
40), as did the twelve standard runs at both periods.

Mutants and coverage
--------------------

The whole sign-offs of the layout with the new testbench (run record release-9) caught 26 of 30 mutants at both grades
(2 others proved equivalent) and 18 of 20 in control logic (3 proved equivalent), against bars of 26 and 14. The
survivors are 5, 14, 18 and 27, and 96 and 98 in control, at both grades; mutant 17 is caught at 150 MHz, where
release 3.0 missed it. Coverage is 99.5% of lines (790 of 794) and 98.5% of branches (339 of 344), as with the 3.0
testbench: what is left is the front end's default state, one arm of its wait for the writer, and the sequencer's
default case. All runs together took about 20 s at 7.518 ns and 23 s at 6.666 ns in the compiled simulator (clear 6.4
and 9.8 s, resets 8.1 and 8.3 s, ring 2.2 and 2.4 s), under sign-off's 40 s.

Not checked
-----------

- The window in which a release may count from an edge is taken as the instant of the edge itself: the reset
  synchronizer's flops have a recovery of 0.20 ns and a removal of -0.17 ns in the kit's slow Liberty, but RTL and
  the zero-delay netlist carry no insertion delay to place that window against the port's edge.
- For 4 us after a release of ``rst_core_n`` or ``rst_ring_n`` exactly on an edge of its clock, the exact snapshot
  checks pause, as after coincident clock edges (T4).
- No run releases the resets in another order than ``rst_ring_n`` first, judges an old snapshot delivered by a
  load in flight at a core reset, or reads the clipped flag around a ring reset while streaming (T8).
- The survivors' causes rest on the reading above and on simulation, not on a proof.
