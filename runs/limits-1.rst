limits-1: the limits and documents after release 4.1
====================================================

Release 4.1's design, layout and sign-off figures stay as run record release-13 gives them. This record holds what
changed afterwards in the limits and in the documents, and the runs made for it.

Planned size (size-1)
---------------------

The limits of both grades planned 62,000 cells, twice the requirements' "about 31,000 cells", and sign-off's size
check allows 1.5 times the planned cells, so it accepted a synthesized netlist of up to 93,000 cells. Both limits
files now plan 31,000 cells, and the bar is 46,500. ``signoff lock`` passes with the new files.

size-1 ran sign-off's size check alone at both grades, each with its own output folder, on the netlist that
``make synth`` builds from the RTL of release 4.1 (unchanged since commit 89a5c00; netlist sha256 97bb263f1d85...)::

  signoff run signoff/hre.toml --only size --out ...        signoff 1.6d
  PASS  size         2 of 2 items passed, 5 s
        mapped: 0 cell types with no Liberty and no [[macro]] entry
        cells:  39892 cells (at most 46500), buffers and ties aside; 31000 planned
  figures: synth_cells=41085

  signoff run signoff/hre_150.toml --only size --out ...    signoff 1.6d
  PASS  size         2 of 2 items passed, 6 s
        (the same two items and figure)

The netlist has 41,085 cells, the figure in the sign-off record (``runs/signoff.csv``), and 39,892 of them count
against the bar, 6,608 below it. Nothing in the design changes. The other checks of sign-off were not run again with
the new limits files: the cell plan is the only line that changed in them, and the limits help of ``signoff`` 1.6d
names it only in the size bar.

Port behaviours and clock limits
--------------------------------

Runs of release 4.1 at its ports with slower clocks than the grades' showed two promises of the documents failing
far from the grades' clocks, where the requirements ask for nothing, and seven behaviours at the ports that the
documents left open. Those runs are not in this repository and were not repeated here; they reported:

- a write of LMS in flight when ``rst_ring_n`` fell, 45 ns after its send, was replaced by CTRL = 0, and the block
  stopped for the rest of the reset: with clk_ring at 50 ns in three of eight runs at a clk_core period of 12.6 ns
  and in every run at 13, 15 and 22.7 ns, never at 12.5 ns or faster; with clk_ring at 80 ns at 20.4 ns and not at
  19.6 ns;
- with clk_ring at 240 ns and clk_core at 150 MHz, a ``rst_core_n`` of 213.4 ns, falling 1 ns after a clk_ring
  edge, left every register unsent, and the core ran on reset values while CTRL.run read back 1; with clk_ring from
  50 to 220 ns all seven registers were resent.

The documents now state a limit for each, and the RTL and the layout stay as they are. Below is the reading of the
RTL behind each change, and the runs of the testbench made for it.

**A lowest clk_core of 100 MHz.** During ``rst_ring_n`` the register write's handshake (``hre_cfg_handshake``)
holds its request at 0 and its acknowledge synchronizer in reset, so it reads as free, and the register file marks
every register dirty. The held word has no reset and loads whenever a send is taken, so it reloads at every
clk_ring edge of the reset with address 1 and CTRL's reset value 0. A write whose request toggled at clk_ring edge
``W + 2`` before the fall is taken at the fourth clk_core edge after the toggle, through the three-stage request
synchronizer, as long as the two-stage synchronizer of the ring's "out of reset" flop still shows the ring up. If
that edge comes after ``W + 3``, the first clk_ring edge at which the word can reload, the core applies CTRL = 0
instead of the write, and the block stops within the reset rather than at the resend after the rise. Four core periods must therefore be
shorter than a clk_ring period: 30.1 ns at 133 MHz, 26.7 ns at 150 MHz and 40 ns at 100 MHz against 50 ns, the
last with 10 ns left for the crossing's wires. The interface's Clocks and the specification's Crossings and Speed
grade, with the integration notes' Clocks of each grade, give 100 MHz as the lowest clk_core, and the read rule of
Clipped outputs holds at every allowed clk_core.

**rst_core_n against a slow clk_ring.** The ring learns of a core reset only through a two-stage clk_ring
synchronizer of the core's "out of reset" flop (``core_up`` in ``hre_ring``), which is low from the fall until two
or three core cycles after the release. Where no clk_ring edge falls in that time, the register file marks no
register for resend and the core runs on reset values of CTRL to DC while the register file reads back the written
values. Four clk_adc periods cover four clk_ring periods only while clk_ring is faster than clk_adc, so the
minimum of ``rst_core_n`` is four periods of the slower of the two, which is still 240.6 ns at 133 MHz and
213.3 ns at 150 MHz with clk_ring at 20 MHz. ``rst_adc_n`` keeps four clk_adc periods, since clk_adc and clk_core are
the clocks that must see it.

**Behaviours written down**, each read in the RTL:

- Snapshot timing: the slot counter resets to cycle 7 (``hre_seq``) and steps to 0 at the third clk_core edge after
  ``rst_core_n`` rises, so that edge begins cycle 0 of slot 0 and boundary 33 is the 267th edge.
- Delivery to the core: a start (``accept_start``, which needs ``fe_run``, CTRL.run = 1 in force) forces cycle 7,
  so the edge before the first slot is a boundary where the planned values come in force and the pending ones are
  planned.
- Frame format: a frame cut before byte 5 is forwarded through the same header and data paths of ``hre_ring_node``
  as a whole frame; only the write strobe needs byte 5.
- STATUS.fe_running is ``streaming`` in ``hre_seq``: set at the start's edge, in the cycle before the first slot,
  and cleared at the first boundary with no word, gap words included.
- Idle exit and ``rst_adc_n``: the reader raises the enable one core cycle after the boundary at which CTRL.run = 1
  is in force; the writer sees it through a two-stage clk_adc synchronizer and writes from the next edge but one,
  the fourth to sixth clk_adc edge after the boundary. After ``rst_adc_n`` the reset synchronizer, the enable
  synchronizer and the writer's accept stage give the sixth edge, whenever the enable is high at the rise.
- Clocks: clk_ring is 20 MHz (50 ns) at most, as the integration notes give it.
- ``rst_ring_n``: the node's byte counter resets to the header position, so from the third clk_ring edge after the
  rise the first byte with ``ring_in_valid`` high is a header.

**Runs.** The testbench runs every case with clk_ring at 50 ns, and none of its runs aims a ring reset at a write in
flight at a slow clk_core or runs clk_ring slower than clk_adc, so the two limits rest on the reading above and not
on a test. The unchanged testbench (4.1, Verilator) was run at slower clk_core periods with ``+period_ns``:

- at 10 ns: workload, idle, retune, freeze, clear and idle_cycles with their seeds, and resets, ring, core_reset and
  adc_reset with three seeds each, passed. saturation_delay failed in three of three seeds on one check of the
  testbench's own stimulus, "no snapshot between a clear and the next clipped output was read in 94 trials": its
  trial loop is timed for the grades' periods. None of its comparisons with the RTL failed. The scan run was not
  run at 10 ns;
- at 12.5 ns: resets, ring and core_reset passed with three seeds each;
- at 13 ns the resets run ended on its 3 ms watchdog, and at 22.7 ns the ring run reported outputs that it did not
  expect and the core_reset run stopped in the simulator. These periods are below the lowest clk_core, and those
  runs were not analysed further.
