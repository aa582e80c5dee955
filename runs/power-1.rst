power-1: the base of the power recovery and the layouts that led to release 4.0
================================================================================

The power figures here are sign-off's power check (``signoff run --only power``, slow corner, the workload run over
its whole length), split with ``scripts/power_breakdown.py``, whose sums equal sign-off's groups to 0.01 mW. Layout
figures are the flow's own (its extraction, capacitance at 112% for the slow corner) and the clock report on the
routed layout, unless a line names sign-off.

Base: release 3.1
-----------------

Sign-off's power of the route-14 layout, the 3.1 build at commit 735c21b, run at both grades (base-31 runs)::

  133 MHz: power_mw 102.966  macro 45.428  clock 13.174  sequential 29.185  combinational 15.180  leakage 0.056
  150 MHz: power_mw 114.661  macro 50.145  clock 14.790  sequential 32.725  combinational 17.001  leakage 0.056

The standard-cell part is 57.539 mW at 133 MHz and 64.516 mW at 150 MHz, so the bars of 8% are 52.93 and 59.35 mW.
By class at 133 MHz: flops 29.19 mW, clock-tree buffers 13.15 mW (1,137 cells), the six gates 0.02 mW, hold and
repair buffers 4.03 mW, other logic 11.14 mW. 689 leaf drivers of ``sg13g2_buf_8``, about seven flops each, took
8.0 mW of the tree. The two tap windows took 1.83 mW of flop power each, the largest groups that load once a slot.

The own power script, now in three states, on the same layout (slow corner, standard cells and RAMs apart, mW):

=========  ========  =====================  =====================  ===========
Grade      State     Standard cells         RAMs                   Window
=========  ========  =====================  =====================  ===========
133 MHz    adapting  60.478                 52.666                 150 us
133 MHz    frozen    45.079                 23.613                 10.1 us
133 MHz    idle      3.522 (5.8%)           0.008                  20 us
150 MHz    adapting  68.166                 59.396                 150 us
150 MHz    frozen    50.913                 26.631                 9.2 us
150 MHz    idle      3.931 (5.8%)           0.008                  20 us
=========  ========  =====================  =====================  ===========

The frozen window is found from the design: the longest stretch of the freeze run in which both update gates are
closed and both canceller gates open, less four slots at each end (17,983 to 28,080 ns at 133 MHz). The freeze run
drives its own stimulus (D = 12), not the workload file, and its window spans two band writes, so frozen and
adapting do not compare as like for like. The script fails without all six regional gates and on a netlist whose
H3 update gate never closes (``make check-idle-power-broken``).

``scripts/load_rates.py`` on the workload's activity found 321 clk_core register groups with 4,816 flops, of which
103 groups with 1,904 flops change at most once a slot and 81 groups with 544 flops never change. A change rate is
a lower bound of the load rate, so the groups to gate were taken from the RTL's load conditions, and the list
agrees: the windows, the front end's DC registers, the combiner's captures and outputs, the monitor, the delay
line's write side and the slot settings.

Mutants on the 4.0 RTL
----------------------

``signoff run --only mutants`` at both grades on the first 4.0 RTL (slices of at most eight flops), run beside the
first trial layout, caught 26 of 30 and 19 of 20, and again on the final RTL (slices of at most four, commit
89a5c00), before route-15 and route-16 were laid out::

  PASS  mutants      2 of 2 items passed, 222 s
        note: survivor 3 (all): rtl/hre_fir.sv:118: u_h3.u_fir.mac_valid[1] stuck at 1
        note: survivor 10 (all): rtl/hre_gated_register.sv:37: u_h3.u_window.g_window[13].u_sample.g_slice[0].slice_q is never reset
        note: survivor 27 (all): rtl/hre_seq_canceller.sv:58: '!plan_freeze_next' stuck at 1
        note: survivor 31 (all): rtl/hre_async_fifo.sv:100: u_fe.u_fifo.wr_bin_q is never reset
        note: survivor 97 (control): rtl/hre_seq.sv:346: '... stop_slots_next != 2'd0)' stuck at 1, in the logic of u_seq.en_out

The 150 MHz draw gave the same five. Survivor 3 is 3.1's survivor 5 (every pair 0 carries ``acc_first``, which
zeroes the sum, and the replica reads complete sums only). Survivor 10 is new in this draw: a canceller contributes
nothing until 20 samples have refilled its window after a reset, and adapts later still, so a window position's
reset value never reaches a port. Survivor 27 is 3.1's (the update gate stays open while frozen, but ``adapt``
still blocks the write-back), survivor 31 is in a file that did not change (the pointer is cleared at the next
clk_adc edges before any write is possible), and control survivor 97 is 3.1's 98 (the output region's gate held
open costs power and changes no value). These causes come from reading the RTL, not from a proof. One new enable
was drawn in the first draw, ``boundary & !clear`` into the plan's load, and the testbench caught it.

Synthesis of the final RTL gave 41,085 cells against 44,507 for 3.1 (standard-cell area 623,290 against 641,724 um2
by ``scripts/count_cells.py``), with the same 5,709 registers and 498 clock gates against 6. The hold muxes went:
1,248 fewer ``a22oi_1``, 156 fewer ``o21ai_1`` and 122 fewer ``a21oi_1`` cells. Utilization over the L was 50.40% at
placement (the CI floorplan check) and 51.81% on route-16, within 49.5% to 53.5% (3.1: 52.72%).

Layouts
-------

Each attempt ran the flow of its commit from the stage that changed, at 4 threads, with the layout closed at
150 MHz. Insertion and skew are the clock report's on the routed layout (late against early, 5% derates), or the
clock stage's estimate where the attempt stopped there. Power is at 133 MHz.

==========  ===============================================  ===========  ==========  ========  ==========
Run         Change                                           Insertion    Skew        Std mW    Outcome
==========  ===============================================  ===========  ==========  ========  ==========
trial-2     3.1 netlist, sizing recovery                     2.505 ns     0.436 ns    57.07     kept
trial-3     3.1 netlist, ``buf_2`` leaves, recovery          2.597 ns     0.432 ns    53.30     kept
trial-4     4.0 netlist, eight-flop slices as synthesized    3.70 (est.)  --          --        dropped
trial-5     flops dealt out by the gates' nets               4.00 (est.)  --          --        dropped
trial-6     dealt out by the logical enable                  3.47 (est.)  --          --        dropped
trial-7     four-flop slices                                 3.42 (est.)  --          --        dropped
trial-8     wide clusters gathered, ``buf_2`` leaves         2.697 ns     0.512 ns    46.88     too close
trial-9     trial-8 with a region skew target of 0.10 ns     2.742 ns     0.525 ns    --        fails
route-15    trial-8 with ``buf_4`` leaves                    2.616 ns     0.446 ns    48.45     spare rule
trial-10    fine gates dealt out at placement                2.745 ns     0.507 ns    --        fails
route-16    gathered at a flop, last pad taken out           2.551 ns     0.424 ns    48.26     released
==========  ===============================================  ===========  ==========  ========  ==========

trial-2 and trial-3 took the route-14 database and the 3.1 netlist. The sizing-recovery stage alone sized 2,591
cells down, most of them on data paths, and took 0.47 mW, less than the plan's 1 to 2 mW, because the timing ECO
leaves few cells larger than they need be. Driving the leaves with ``sg13g2_buf_2`` in place of the builder's own
``sg13g2_buf_8`` took the tree from 13.15 to 9.62 mW; the builder had chosen ``sg13g2_buf_8`` only to aim at a slew
of 92.5 ps at the registers.

trial-4 laid out the first 4.0 netlist. Its region trees came out with late arrivals of 2.53 to 3.70 ns at the
clock stage. The RTL's slices are bits of one word, which the placer spreads along the data path: the flops of one
gate lay 69 um apart (width plus height) at the median and up to 1.08 mm, and a gate of drive strength 1 on such a
cluster had slews up to 2 ns, which the tree builder balanced by driving that gate 1.6 ns early and padding every
other region to match. It also showed two faults of the flow: the sequencer's fine gates stayed on the hub net, and
the scan stitching put lockup latches on the fine gates' clusters (one gate drove seven flops and three latches).
The stitching now takes the latch's clock ahead of the fine gate, and the hub keeps only the regional gates.

trial-5 dealt each group's flops out again by place, but keyed the groups by the gates' own enable nets, which
repair had buffered, so 226 groups of one or two gates could do little. trial-6 traced each enable back through
buffers and inverters to its logical source (40 groups), and the median cluster fell to 59 um, still too wide for
eight flops: the gates' output slew was 0.24 ns at the median at the slow corner. trial-7 went to four-flop slices
in the RTL (492 gates): median slew 0.13 ns, but a few registers whose loads lie far apart (the LMS step and leak
settings, 720 um, and the monitor's energy, up to 1.26 mm) kept slews up to 1.8 ns and the late arrivals at 3.4 ns.
trial-8 gathers any cluster wider than 60 um at its middle (52 clusters), and the tree came to 2.53 to 2.69 ns at
the clock stage and 2.697 ns routed, at the H3 read registers, with 46.88 mW.

With no margin left, trial-9 tightened the region trees' skew target from 0.15 to 0.10 ns; the trees grew deeper
and the latest sink went to 2.742 ns. route-15 kept 0.15 ns and drove the leaves with ``sg13g2_buf_4``: 2.616 ns
and 0.446 ns, for 1.57 mW more than trial-8. A clean checkout's ``make recover`` at 8 threads gave route-15's DEF
byte for byte, and its whole sign-offs passed at both grades (full-20 at 150 MHz, full-21 at 133 MHz). The
project's floorplan check on its final layout then failed one rule::

  FAIL  every register has a whole spare group within 150 um (5709 registers, worst 146.1 um, 4 beyond:
        u_out.u_monitor.u_energy.g_slice\[1\].slice_q\[4\]$_DFF_PP0_, ...)

The spare plan covers the registers where the placer left them, and the tree stage had then gathered the monitor's
energy flops at the middle of their clusters, away from every spare group. trial-10 moved the dealing out and the
gathering into the placement stage, ahead of the spare plan and the scan stitching. That covered every register,
but the new placement gave a worse tree: 2.745 ns of insertion, and two H5 RAMs clocked 0.125 ns after their first
read registers, whose leaves had come out a level deeper than the RAMs' own. The H3 region had also landed 0.07 ns
late at the clock stage, because its last pad overshot the target by more than the region had been early.

route-16 keeps the dealing out in the tree stage on route-15's placement and gathers a wide cluster at its flop
nearest the middle, a place that the spare plan covers, and the alignment of the regions takes a region's last pad
out again where the region lands nearer without it. Its latest sink is 2.551 ns, skew 0.424 ns, the RAM leads 0.041
to 0.109 ns, every register has a whole spare group within 150 um (worst 145.1 um), and utilization is 51.81%.
A clean checkout's ``make recover`` at 8 threads gave its DEF byte for byte.

Power by class at 133 MHz (mW)::

  class                     3.1      trial-2  trial-3  trial-8  route-15  route-16
  flops                     29.185   29.146   28.747   22.915   23.092    23.100
  clock-tree buffers        13.150   13.154    9.627    8.567    9.986     9.810
  clock gates                0.024    0.024    0.024    1.353    1.359     1.360
  hold and repair buffers    4.033    3.772    3.904    3.332    3.380     3.303
  other combinational       11.135   10.962   10.983   10.708   10.623    10.683
  standard cells            57.539   57.069   53.296   46.882   48.448    48.263

By unit in route-16, the tap windows fell from 1.98 to 0.52 mW each, the combiner from 0.98 to 0.66 mW, the monitor
from 0.80 to 0.28 mW and each DC remover from 0.32 to 0.13 mW; the FIR and LMS units, whose registers load in every
cycle, are as before. The tree (961 buffers) and the 498 gates together take 11.17 mW against 13.17 mW.

Sign-off of route-15 at 150 MHz (``--only slack,electrical,clocks,equiv,rtl,structure,crossings,placement``) passed
every item before its whole runs: setup +0.397 ns at the slow corner, hold +0.107 ns at the fast corner, clock slew
101.8 ps at the typical corner. Equivalence proves the netlist with the flops dealt out to other gates of their
group equal to the synthesized one. route-16's sign-off is in run record release-11.

Not run or open
---------------

- The trials' power is at 133 MHz only; 150 MHz is measured on route-15 (run record release-11).
- trial-4 to trial-7 were judged at the clock stage and not routed further for power; trial-9 was not measured for
  power.
- The leaf and gating savings are steps of one trial after another, not independent figures.
