harden-1: the testbench, proofs, mutant draws and layouts of release 4.1
========================================================================

Release 4.1 keeps the RTL of 4.0. This record covers what was added to test it (the gate-state check, the reset
tests, the frozen workload run), the proofs of the mutant survivors, the mutant draws, the frozen power on three
builds, the clock slew of 4.0, and the layouts that led to route-17. Its sign-off is in run record release-13.

Gate-state check
----------------

Sign-off's testbench may not reach inside the block, so the six hub gates get an own check beside it
(``tb/hre_gate_check.sv``, ``scripts/gate_check``, ``scripts/gates.mk``). The harness wraps the testbench and logs
every clk_core edge with the edges that each gate's ``GCLK`` pin passed; the script places every register write
from the ring bytes and the interface's delivery timing, the slot boundaries from the core reset and from
``dem_valid``, and judges every slot against the specification's gate table, with the last or first gated edge of
every request. The first version (run gates-1) passed 22 runs (11 runs at both periods) on the RTL, the final
netlist and the synthesized netlist of route-17, with 533,236 gate slots and 14,451 requests judged.

After the review (below) the check counts a reset only when its window was judged, runs the frozen workload too,
needs every cause of a turn-off and a freeze with a turn-off in one plan, and measures each resend after a core
reset against boundaries 32 and 33. On the final testbench (run gates-2, commit b7fe381)::

  at 6.666 ns resend margin with the ring released no later than the core, 356 core resets: 46.662 ns before
  boundary 32, 99.990 ns before boundary 33
  at 7.518 ns resend margin with the ring released no later than the core, 356 core resets: 263.130 ns before
  boundary 32, 323.274 ns before boundary 33
  gate_check: PASS 24 runs (12 runs at 2 periods), 717214 gate slots and 16828 gate requests judged against the
  gate table, 2936 requests left out where no slot grid is known, 40 s

The requests left out fall where the slot grid is not known at the ports: after a front-end start until the first
``dem_valid``, mostly in the resets run. The front-end gate is judged to close once between P + 5 and P + 11,
because ``fe_stopped`` is internal; it closed at P + 5 in every idle request, P + 6 in two ADC-reset cases. A
resend after a ring reset is placed at the first boundary inside its timing window that the counted edges match.

Broken copies, each edited from the RTL into the build folder (``make check-gates-broken``), all fail::

  mutant27  gate_check: FAIL u_cg_h5_upd slot at 17265.088 ns ... expected 0 counted 8 ... in freeze at 7.518 ns
  mutant97  gate_check: FAIL u_cg_out slot at 2251.642 ns (33 slots after the core reset ...) expected 0 counted 8
  late_out  gate_check: FAIL u_cg_out slot at 17941.708 ns ... expected 0 counted 8 ... in idle at 7.518 ns
  mask_or   gate_check: FAIL u_cg_h3 slot at 36992.320 ns ... expected 0 counted 8 ... in retune

mutant27 and mutant97 are sign-off's survivors 27 and 97 of 4.0. late_out closes the output gate one slot late,
which a check of the settled state would pass. ``make check-gates-requirements-broken`` feeds the judge five bad
sets of logs (the retune and freeze runs left out, a clear cut before boundary 33, a core_reset run cut at its first
ring reset, the workload run under the frozen run's name, and resends taken 60 edges late), and each fails with its
line.

Reset tests and the frozen workload run
---------------------------------------

The core_reset run now releases the three resets at their minimum lengths in each of the six orders and together,
twice, from random settings in mid-traffic with a write in flight, and after the review also in pairs with the
ring running: core and ADC in both orders at four spreads, core and ring, ADC and ring, each from random settings
with CTRL.run at 1. It drops ``rst_core_n`` at each core cycle before a snapshot load and needs both outcomes of the
interface's rule. saturation_delay resets the ring while the block streams with STATUS.clipped set, and with a CTRL
write before, across and after the core's take. ``+test=workload_frozen`` drives the workload and writes CTRL 0x1F
once 1,900 outputs are out, where the model's error power has fallen from 58e6 to 33.8e6 and moves under 1% over the
next 200 outputs, and prints its frozen window. All twelve runs pass at both periods in Verilator and in the
four-state simulator. 500 seeds (1000 to 1499) of core_reset, saturation_delay and workload_frozen at both periods
passed before the review, and 500 seeds each of core_reset and saturation_delay at both periods after it.

Broken copies that the new tests catch (run by hand in the build folder, not make targets)::

  word_kept         rst_core_n fell 1 clk_core cycles before the load of a snapshot in flight: STATUS reads 0e,
                    expected 0
  clipped_kept      streaming with one clip before the fall: STATUS reads 20 16 clk_ring periods after rst_ring_n
                    rose, with clipped still set
  first_flag_lost   the first snapshot after rst_ring_n, taken 127.730 ns after the rise ... reads STATUS 06
  ring_replay       rst_ring_n fell 43.075 ns before the send of a CTRL write: the first snapshot after the rise
                    reads STATUS 06, so the write was taken
  late_take         rst_ring_n fell 10.477 ns after the core took a CTRL write: the first snapshot after the rise
                    reads STATUS 26, with clipped still set
  load_in_clear     resets core, then ADC: first dem_valid at 459451.294 ns, 222.4 core cycles after rst_core_n
                    rose, before the clear and 14 silent slots
  dc_resend_lost    output 1662 ... seen (-400,-2076) expected (-420,-2204)
  freeze_ignored    workload_frozen ... output 1912 ... seen (1101,699) expected (1036,775)

Some of the new checks were not seen to fail on any copy: the messages of the six-order cases (served write at the
third edge, idle, read-back, start count; dc_resend_lost fails them only through the output comparison), the
word-after-clear branch, the STATUS and read-back checks of the core and ADC pairs, the ring pairs' checks and the
two coverage summaries. A copy that loses the whole resend hangs before the new cases and fails by the watchdog.

After the release, each of these was made to fail on its own by hand, on the testbench of commit 3a04f89 (core_reset,
seed 8, 7.518 ns, Verilator), from an RTL copy where one could reach it first and otherwise from a broken copy of
the testbench. In each run but leak_cleared the check's own message printed first::

  copy                 kind   first line
  adc_reset_cut        RTL    resets core, then ADC: the first output carries the word of 604688.073 ns, before the
                              clear ended at 604350.467 ns or at the first clk_adc edge after rst_adc_n rose at ...
  status_swap          RTL    streaming after the resets core, then ADC: STATUS reads 04, expected 02 under mask 03
  on_sticky            RTL    idle after the resets ADC and ring: STATUS reads 0c, expected 00 under mask 0f
  leak_cleared         RTL    after the resets ADC, then core: register 06 reads 0000000a, expected 00000c0a
                              (second, after the ring monitor's byte check)
  write_late           bench  resets released in the order core, ADC, ring: the write at the third clk_ring edge
                              after rst_ring_n was not served
  idle_from_first      bench  resets released in the order ADC, core, ring: dem_valid at 180683.854 ns, after
                              rst_core_n fell and with CTRL.run = 0 resent
  no_settle            bench  idle after the resets in the order core, ADC, ring: STATUS reads 01, expected 00
  old_settings         bench  after the resets in the order core, ADC, ring: register 01 reads 00000000, expected
                              0000000f
  starts_early         bench  resets released in the order core, ADC, ring: 2 starts, 1 checked to the first word,
                              expected one
  pair_write_late      bench  resets core and ring: the write at the third clk_ring edge after rst_ring_n was not
                              served
  pair_run_written     bench  resets core and ring: dem_valid at 650889.646 ns, after rst_core_n fell and with
                              CTRL.run = 0 resent
  pair_starts_early    bench  resets ADC and ring: 2 starts after the write of CTRL.run, 1 checked to the first word
  order_missing        bench  the resets released in the order together were never judged
  order_no_header      bench  no reset order had a header at the first clk_ring edge, a frame in flight or a write
                              while the core was in reset
  pair_missing         bench  the resets ADC and ring were never judged
  pair_no_clear        bench  rst_adc_n was never released during the clear and after boundary 33 of a core reset

adc_reset_cut ties the front end's ``adc_rst_n`` input high and also fails at 6.666 ns. The runs show that several
checks cannot report an RTL fault first, though an earlier check catches the same fault. The read-backs compare the
same bytes against the same values as the ring monitor, which reports first. The third-edge check looks at when the
frame completed, not whether the node served it: a ring node that serves only from the fourth edge failed all 18
such writes through the monitor's byte check, and the check's own message never printed. The idle checks of
dem_valid and STATUS come after the output comparison and the reset-output check, which catch a block that restarts
or pulses (40 of 40 seeds of a copy that keeps CTRL through the ring reset). The start counts sit behind the first
word check of each start. The two summaries count the bench's own stimulus, so only a broken testbench can fail
them. Half of the word-after-clear branch (a word from before the clear's end) has a window under two core cycles
behind the earlier latency check, and no run reached it. The testbench is not changed in 4.1, since sign-off ran on
it; these stay listed.

Sign-off's bench check read 16.8 s of RTL simulation for the twelve runs at 133 MHz and 20.3 s at 150 MHz on the
testbench of the record runs (runs full-27 and full-26), against 40 s.

Review
------

One reviewer with the requirements, the specification and the testbench found V1 to V11 (six moderate, five minor),
given with their fixes in the design review ("Hairstreak-HRE design review", Review of the hardening). All eleven
were fixed in the specification, the testbench or the gate check before the clean-checkout run. V11's first example
(a turn-off and a turn-on again before the gate closes) cannot come from the ring, whose writes reach the core at
least six clk_ring periods apart; the closest pair in all runs was five slots apart, so the check counts the case but
does not require it.

Proofs of the survivors
-----------------------

``make formal`` proves, for each survivor, that the mutant and the RTL agree at the unit's outputs from reset, by abc
pdr (unbounded). The mutant copy is written from the RTL by ``formal/mutate.py``. The harness comments give each
assumption with its source.

==========  ===============================================  ==========================================  =======
Survivor    Boundary                                         Assumptions beyond reset and scan off        Result
==========  ===============================================  ==========================================  =======
3           H3 replica as the combiner takes it (rep_i,      none: writes, status, samples and signs     proved
            rep_q at rep_valid), real sequencer, pair sums   free; the pair sums are cut free
            free
10          tap window's outputs from the first              x_valid high in cycle 2 of every running    proved
            contributing or adapting slot after a reset      slot (sample-valid rule)
31          every FIFO output, every step                    none: both clocks, resets, inputs free      proved
16          every u_fe output; x_valid in the slot cycle     FIFO words start alike; FIFO and DC copies  proved
            its users read                                   of the mutant taken from the RTL copy
==========  ===============================================  ==========================================  =======

The proofs took 27 to 195 s each. Survivor 3 changes the FIR's own outputs from about cycle 5 after reset, but only
in cycles without rep_valid, where the combiner takes zero; at 14 taps it would reach ``dem_i``. Survivor 10's proof
rests on the sample-valid rule, which is not proved here: without it the stale bits reach the window's outputs in
the first contributing slot. Survivor 16 holds a stale 1 through the reset and the first two cycles after it; the
front end's first gated edge clears it before any user reads it, and the DC step register that takes it holds a
step of 0. Only the H3 instance is covered for 3 and 10, where the mutants were drawn. ``make formal-broken`` runs
thirteen bad inputs, and each fails (``formal: ... failed as it must``): other bits stuck (mac_first, mac_valid low,
window bit 13, x_valid, the DC update), other registers never reset (the FIFO's Gray pointer), the survivors
compared in every cycle, survivor 3 at 14 taps, survivor 10 without the sample rule, and three reach checks that
show the compared strobes do rise. Counterexamples deeper than the clear are replayed in the simulator, because z3
took over ten minutes on one of 639 steps; from commit 3a04f89 those runs hold no memory cell and start two solver
runs each, after the simulator replayed one trace wrongly (run record release-13). No proof covers a 64-bit sum.

Mutant draws
------------

``signoff run --only mutants,coverage`` on the testbench of commit 9233947 (before the review), with the RTL of 4.0,
ran at 133 MHz (run mut-41a) and 150 MHz (run mut-41b), beside the trial layouts of the clock tree, not before them::

  133 MHz  26 of 30, 19 of 20; survivors 3, 10, 16, 27 and control 97 (18 set aside by rule)
  150 MHz  26 of 30, 19 of 20; survivors 3, 10, 27, 31 and control 97 (16 and 18 set aside by rule)

At 133 MHz sign-off's analysis did not set mutant 16 aside within its time, so it stayed a survivor and 31 was not
drawn. Every survivor of 4.0 is now answered: 3, 10 and 31 are proved unobservable at their unit's boundary (and 16
too), and 27 and 97 are caught by the gate-state check, which sign-off's draw does not run. The draw on the final
testbench is the one of the clean-checkout run (run record release-13).

Frozen power on three builds
----------------------------

The own power script on the 3.1 and 4.0 builds, with the freeze run's window (as released) and with the frozen
workload window, slow corner, standard cells (mW); the 4.1 figures are in run record release-13::

  build  grade  adapting  frozen, freeze run  frozen, frozen workload  idle
  3.1    133    60.478    45.079              49.635                   3.522
  3.1    150    68.166    50.913              55.926                   3.931
  4.0    133    50.907    36.530              40.932                   2.350
  4.0    150    57.370    41.242              46.055                   2.610

The frozen workload window (125.5 to 159.0 us at 133 MHz, 112.3 to 141.9 us at 150 MHz) is busier than the freeze
run's, so each build's frozen figure rose by about 4.5 mW. The RAMs draw 23.51 and 26.51 mW in that window on both
builds. Over the same outputs the workload run gives an adapting figure of 51.597 mW at 133 MHz and 58.139 mW at
150 MHz on 4.0, against 50.907 and 57.370 over its whole length.

Clock slew of release 4.0
-------------------------

The own clock-slew check on the 4.0 layout (route-16) with sign-off's parasitics and the 0.150 ns limit added to a
copy of each mode's constraints (run slew-40), every pin of every clock network::

  slow func 133/150  8624 pins  worst 0.181 ns at clkbuf_2_1__f_clk_core_root/A   31 over
  slow shift         8658 pins  worst 0.502 ns at scan_clk_ring_pad_0/A          35 over
  typ func 133/150   8624 pins  worst 0.129 ns at clkbuf_3_0_0_clk_h5_root/A      0 over
  typ shift          8658 pins  worst 0.304 ns at scan_clk_ring_pad_0/A           4 over
  fast func 133/150  8624 pins  worst 0.110 ns                                    0 over
  fast shift         8658 pins  worst 0.188 ns at scan_clk_ring_pad_0/A           4 over

Besides the fine-gate leaves (0.162 ns, the figure of release 4.0), the ungated tree below the hub reached 0.181 ns,
the adc mux's root 0.158 ns and the scan_clk line from its port buffer to the three clock muxes 0.50 ns. The check
counted the same 31 and 35 pins over the limit as the layout tool's own limit report. A copy with the most loaded
leaf buffer of clk_core made ``sg13g2_buf_1`` and constraints without the limit both fail
(``make check-clock-slew-broken``)::

  clock_slew: FAIL slow func 150: 40 pins over the limit, worst 0.235 ns at u_out.u_combiner.diff_i_q\[17\]...
  clock_slew: FAIL ... the constraints set no clock-path transition limit on clk_core

Layouts
-------

Each attempt starts from release 4.0's build with the new constraints and the tree stage changed, and is judged by
the flow's own estimate at the clock stage, then by an extraction with the sign-off's via resistance (20 ohm a cut)
at the routed stage, before the sizing recovery. That extraction read within about 8 ps of sign-off's own slow SPEF
at every clock pin of the 4.0 layout; without the via resistance it read up to 44 ps low on long tree nets. Slews
are the worst over every clock pin at the slow corner; insertion, skew and RAM leads are the clock report's at
150 MHz.

==========  ====================================================  ==========  ==========  =========  =======  ============
Run         Change                                                Slew, est.  Slew, ext.  Insertion  Skew     RAM leads
==========  ====================================================  ==========  ==========  =========  =======  ============
route-16    release 4.0, no clock slew limit                      --          0.181 ns    2.551 ns   0.424    0.041-0.109
trial-11    the 0.150 ns limit in the constraints alone           0.861 ns    0.180 ns    2.688 ns   0.509    --
trial-12    heavy clusters gathered, hub and mux buf_8,           0.141 ns    0.149 ns    2.653 ns   0.459    0.068-0.124
            scan_clk chain, builder's leaf aim kept
trial-13    gate copies for load, tree drivers sized or split     0.128 ns    0.154 ns    2.535 ns   0.422    0.062-0.094
route-17    trial-13 with each split copy beside its buffer       0.128 ns    0.128 ns    2.517 ns   0.429    0.065-0.098
==========  ====================================================  ==========  ==========  =========  =======  ============

trial-11 shows what the limit does alone. Synthesis gave the same netlist byte for byte, placement changed (its
repair sees the limit), and the tree builder raised its own leaf aim from 92.5 to 115.5 ps, which built a
different, deeper tree: 248 clock pins over the limit at the routed stage and 2.688 ns of insertion. 

trial-12 attacked each cause found on the 4.0 layout by the own clock-slew check: the fine-gate clusters (0.162 ns),
the ungated tree below the hub (0.181 ns), the adc mux's root (0.158 ns, the root buffer stood 200 um from the
mux) and the scan_clk line to the three clock muxes (0.502 ns in shift). A cluster whose gate load passed 18 fF by
the estimate was gathered at its flop nearest the middle (395 of 492), each hub gate and clock mux got a
``sg13g2_buf_8`` beside it, a ``sg13g2_buf_8`` chain every 300 um carried scan_clk to the ring's mux with the adc
mux on the nearest buffer, and the builder was given its old leaf aim. It met the limit by 1 ps: gathered clusters
of four flops still landed at 0.125 to 0.146 ns, and the estimate missed the vias on long tree nets (a root net read
0.108 ns by the estimate and 0.149 ns extracted).

trial-13 dropped the gathering, which had moved 1,580 flops, and gave a gate whose slow load passed 16.5 fF a copy
of itself sharing its flops by place (381 copies). Tree buffers over 100 ps by the estimate were sized up, and a
``sg13g2_buf_16`` still over it shared its loads with a copy placed amid the far half. That lengthened the net above
it, which was split in turn up the branch, and left 0.154 ns on the H5 update branch's top net.

route-17 places each split copy beside the buffer it shares with, so no net above grows: the worst pin is a fine
gate's flop at 0.128 ns, with the region trees at 0.107 ns or less, the hub gates' nets 0.086 ns, the RAM clock
pins 0.046 ns, the trunk 0.094 ns, the adc tree 0.087 ns, the ring's 0.105 ns and scan_clk 0.127 ns. It went on to
the ECO and the sizing recovery and is the layout of release 4.1. On sign-off's parasitics the own check reads
0.125 ns at the slow corner, 0.082 ns typical and 0.064 ns fast, the same in func at both grades and in shift, over
9,668 pins (9,696 in shift), none over.
