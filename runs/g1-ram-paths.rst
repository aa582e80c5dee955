g1-ram-paths: RAM reads and the clear flag, release 1.0 against release 2.0
===========================================================================

Release 2.0 closes with 0.31 ns of setup slack on two paths at the slow corner. One is an H3 RAM read, from
``u_h3.u_ram_qo`` to the read register ``u_h3.u_lms.read_qo[22]``, and the other is the coefficient clear, from
``u_h5.wr_zero`` into ``A_DIN[9]`` of ``u_h5.u_ram_ie``. Release 1.0 (commit b5248a4) had 0.74 ns on its worst RAM
read, which was an H5 read, and its clear paths were not among its worst. Sign-off's setup reports of the two
layouts give, in short::

  1.0  0.7421 u_h5.u_ram_io.u_mem -> u_h5.u_lms.read_io[4]$_DFF_P_
  2.0  0.3116 u_h5.wr_zero$_DFF_PP0_ -> u_h5.u_ram_ie.u_mem (A_DIN[9])
  2.0  0.3246 u_h3.u_ram_qo.u_mem -> u_h3.u_lms.read_qo[22]$_DFF_P_

We compared the two routed databases path by path with ``scripts/path_compare.tcl``. It reads one database or DEF,
extracts it with the kit's rules and reads the capacitance at 112%, as the ECO stage takes the slow corner, and
times it with the functional constraints. For every coefficient RAM it reports the worst read-address, read-data,
write-address and clear path, with the launch and capture clock arrivals, each stage's cell and wire delay and
fanout, and each driver's distance from the RAM pin of the path. It also lists where every read register lies
against its ``B_DOUT`` pin and how each clear flag fans out to the RAM pins::

  PATHS_LAYOUT=build/hre/7_eco.odb PATHS_SDC=constraints/hre_func.sdc PATHS_REPORT=build/g1/rel20/paths.txt \
      $(LAYPNR) -threads 4 -exit scripts/path_compare.tcl

It runs the same way in ``openroad`` on a DEF. Two runs on one database gave identical reports, and the script stops
with a failure when a group has no clk_core path (seen with the shift-mode constraints). Its reads agree with
sign-off to 0.015 ns (0.310 against 0.325 ns on the H3 read, 0.743 against 0.742 ns on the 1.0 read). On the clear
path the kit's rules give 0.020 ns where sign-off gives 0.312 ns, and OpenROAD's own extraction of the DEF gives
0.087 ns. That path has 40 stages on short wires, and sign-off sets its own via resistance. The figures below are
therefore compared between layouts, and sign-off's stay the ones that judge.

Results
-------

=========================================================  =======================  =======================
Figure, slow corner, func, kit extraction                  1.0                      2.0
=========================================================  =======================  =======================
worst RAM read, from the RAM to its read register          ``u_h5.u_ram_io`` bit 4  ``u_h3.u_ram_qo`` bit 22
slack (ns)                                                 0.743                    0.310
RAM clock, register clock (ns)                             2.386, 2.197             2.374, 2.156
data delay from the RAM clock (ns)                         6.083                    6.453
register to its pin, routed wire between them (um)         549, 1,278               173, 2,304
worst H3 read (ns)                                         1.108                    0.310
read registers behind their RAM, H3 and H5                 0, 33                    15, 25
clear into ``u_h5.u_ram_ie`` (ns)                          2.047                    0.020
flag clock, RAM ``A_CLK`` (ns)                             2.483, 2.031             2.339, 1.952
data delay from the flag clock (ns)                        5.820                    7.904
buffers on the flag ahead of the gate, hold and repair     5, 9                     14, 14
flag to the far ``A_DIN`` pins of ``u_h5.u_ram_ie`` (um)   695 to 1,374             737 to 1,416
=========================================================  =======================  =======================

The worst read and clear path of every coefficient RAM, in ns:

======================  ==========  ==========  ==========  ==========
RAM                     read, 1.0   read, 2.0   clear, 1.0  clear, 2.0
======================  ==========  ==========  ==========  ==========
``u_h3.u_ram_ie``       1.330       0.788       3.180       3.550
``u_h3.u_ram_qe``       1.389       1.365       2.060       2.686
``u_h3.u_ram_io``       1.108       1.309       2.421       1.938
``u_h3.u_ram_qo``       1.383       0.310       2.010       1.785
``u_h5.u_ram_ie``       1.391       1.125       2.047       0.020
``u_h5.u_ram_qe``       1.485       1.474       2.719       2.270
``u_h5.u_ram_io``       0.743       0.878       2.144       0.343
``u_h5.u_ram_qo``       0.772       0.812       1.932       2.203
======================  ==========  ==========  ==========  ==========

The clocks are not the cause. On the reads of ``u_h3.u_ram_qo`` the register's clock comes 0.245 ns before the
RAM's in 1.0 and 0.218 ns before it in 2.0, and on the clear path ``A_CLK`` comes 0.452 ns and 0.387 ns before the
flag's clock, so 2.0 gains 0.027 and 0.065 ns there. Scan is not the cause either, because the read registers are
scan flops in both releases and the flag's only scan load is one ``SCD`` pin.

RAM reads
---------

Every read register should sit at its RAM's pins, as the budget of the specification assumes ("Hairstreak-HRE
specification", RAM read path), but nothing in the flow holds it there. Global placement draws some of them to
their loads beyond the far edge of the RAM, and the router then takes the read data around the RAM. In 2.0,
``read_qo[22]`` lies at (2,727.4, 336.4) um, south of ``u_h3.u_ram_qo``, whose pins face north. Its wire runs
2,304 um around the RAM for pins 173 um apart, because the H3 stack lies against the east edge and the only way
round is past its west end. Placement put a ``buf_2`` in for the pin's load limit, and it drives 284 fF with a
0.97 ns slew, so the register's setup grows as well. Against the direct 1.0 bit of the same RAM the data path is
0.875 ns longer and the setup check 0.225 ns larger::

  path h3.qo.read_data
    startpoint     u_h3.u_ram_qo.u_mem/B_DOUT[22]
    endpoint       u_h3.u_lms.read_qo[22]$_DFF_P_/D
    data           arrival 8.827, required 9.137, check 0.537, slack 0.310
    u_h3.u_ram_qo.u_mem/B_DOUT[22]    RM_IHPSG13_2P_256x32_c2_bm_bist   ^   5.594   0.001   1     0.0
    max_cap10739/X                    sg13g2_buf_2                      ^   0.719   0.140   1   104.1

Release 1.0 lost its read slack the same way, in H5, where 20 of the 32 registers of ``u_h5.u_ram_io`` lay below
the RAM and bit 4 took 1,278 um of wire. Which registers land behind their RAM changes from one placement to the
next. We did not trace why the 2.0 netlist moved the H3 ones, since it differs from 1.0 only by the stream age in
``u_out`` and the chain order.

Clear flag
----------

``u_h5.wr_zero`` is one flop that zeroes the write data of all four H5 RAMs through 128 ``nor2b`` gates spread
over 1.4 mm of pin rows. It lies at the east end of the block in both releases (x = 1,332 and 1,374 um), within 20
to 67 um of the near pins of ``u_h5.u_ram_qe`` and ``u_h5.u_ram_qo`` and up to 1,416 um from those of ``u_h5.u_ram_ie``
and ``u_h5.u_ram_io``. The near pins need about 1 ns of delay for the RAM's hold time, and the far ones need a fast
path. Placement builds the flag's buffer tree and the clock stage's repairs pad it, so the slack depends on which
loads share which buffers. In 1.0 the root split into three branches, and the one to the far pins carried 5 hold
buffers. In 2.0 placement built one chain of 14 buffers, each taking 2 to 8 gates and the next buffer, so the near
gates sit behind the same buffers as the far ones. The clock stage then took all 9 of its ``buf_2`` cells down to
``buf_1`` while setup still had room (the ECO stage sized two back up), and its hold repair put 14 buffers for the
near pins at the head of the chain, 8 before its first buffer and 6 after, where every far pin pays for them::

  1.0  u_h5.u_ram_ie.u_mem     32 pins (A_DIN), 12 to 14 flag buffers and 0 to 11 hold buffers deep
  2.0  u_h5.u_ram_ie.u_mem     32 pins (A_DIN), 22 to 28 flag buffers and 0 to 12 hold buffers deep

The spare cells add about 0.25 ns of this loss and none of the read's. Without them (run ``nospares`` below, which
repeats route-11) the same register and bit read with 0.301 ns, and the clear path has 0.273 ns with 7 hold
buffers at the root. With the spares the H5 region tree reaches the near RAMs 0.07 ns later against the flag
(``A_CLK`` less the flag's clock goes from -0.056 to +0.014 ns), and the hold repair adds 7 more.

Runs
----

Every run repeats the committed stages from the placement or the spare stage on, at 4 threads, in
``build/g1``. A changed placement is a copy of the placement stage with a few lines added there. ``control``
starts from release 2.0's spare-stage database, and its routed DEF equals release 2.0's byte for byte. The seeds
draw global placement anew with the committed flow. Read is the worst RAM read of the eight coefficient RAMs and
Clear the worst H5 clear path, both from the script. The last two columns are the ECO stage's own worst setup and
hold over every scene.

====================  ==============================================  ==========  ==========  ==========  ==========
Run                   Change                                          Read (ns)   Clear (ns)  ECO setup   ECO hold
====================  ==============================================  ==========  ==========  ==========  ==========
control               none                                            0.310       0.020       0.020       0.122
nospares              no spare stage                                  0.301       0.273       0.273       0.122
seed 2                placement drawn with another seed               0.922       1.959       0.796       0.134
seed 3                placement drawn with another seed               0.884       0.165       0.165       0.118
seed 4                placement drawn with another seed               0.812       0.373       0.372       0.128
fence                 read registers kept in their half of the        no route    --          --          --
                      channel, all RAMs, then H3 alone
flag                  H5 flag held in the column gap, mid-block       0.954       1.592       0.737       0.119
pinned                read registers put beside their pins after      1.335       1.616       0.613       0.027
                      global placement and held there
both                  flag and pinned                                 1.366       1.943       0.591       0.136
both, seed 3          flag and pinned, drawn with seed 3              1.397       1.790       0.729       0.136
both, seed 4          flag and pinned, drawn with seed 4              1.318       1.880       0.449       0.092
====================  ==============================================  ==========  ==========  ==========  ==========

The default draw is seed 1, which gave release 2.0 again. Across the four draws the committed flow leaves the reads
between 0.31 and 0.92 ns and the clear path between 0.02 and 1.96 ns, so both margins are the placer's chance. A
fence overflows the channel. With every read register in its half of the 80 um channel, 1,193 nets had to leave the
H5 block across an edge of 567 tracks, and with the H3 ones alone 712 nets had to leave the channel of the lower H3
pair over 278 tracks, so global routing stopped in both. Putting each register beside its pin after global
placement, as the clock stage does with the gate enable flops, leaves the update logic where the placer put it, so
the long wire moves behind the register, where a whole cycle pays for it. All 256 registers then lie within 33 um of
their pins, and every read has 1.33 ns or more. A first try moved only the 198 registers wired straight to their
pins, because global placement had already buffered the other 58, and left the reads at 0.89 ns. Holding the flag
between the two RAM columns halves its reach to 805 um, and the hold buffers go to the near pins' own strings
instead of the trunk.

Next layout
-----------

The placement stage should put each coefficient RAM's read registers, with any buffer between, beside their
``B_DOUT`` pins after global placement and hold them, and should hold ``u_h5.wr_zero`` in the middle of the H5 RAM
block (its H3 counterpart has 1.79 ns and can stay free). Together they gave 1.32 to 1.40 ns on the reads and
1.79 to 1.94 ns on the clear path over three draws, where the committed flow left 0.31 to 0.88 ns and 0.02 to
0.37 ns on the same draws. A FIR path then binds (0.591 ns on the committed draw). No RTL or flow file is changed
by this record.

Not checked
-----------

No experiment layout went through sign-off, so their figures are the kit extraction's and the ECO stage's, and the
clear path reads about 0.29 ns pessimistic there. In ``pinned`` the ECO stage's hold fell to 0.027 ns, on write
data into the H3 RAMs whose hold strings the registers crowd. ``both`` kept 0.092 ns or more, but hold at sign-off
and the shift mode of the moved registers are open. DRC, routing quality, power and the clock report were
not run on the experiments. The seeds cover four draws of one netlist only, and the reason the 2.0 placement moved
the H3 read registers was not traced. Utilization was not examined apart from the spares' 0.51 points, which the
``nospares`` run takes out.
