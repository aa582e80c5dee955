trial-1: the 2.1 netlist placed at 6.666 ns
===========================================

Release 3.0 is closed at 150 MHz, so the first step was to place the release 2.1 RTL with clk_core at 6.666 ns
and clk_adc at 53.328 ns and read the worst paths by class. Three placements of the same RTL and one each of two
pipeline variants were made, all at the slow corner after placement, with estimated wires, ideal clocks and no
timing repair, at 4 threads.

Committed flow
--------------

Synthesis at 6.666 ns gave 44,516 cells, 5,709 of them registers, with an area of 1,461,345 um2 (the synthesis
estimate met the clock with 0.10 ns to spare). The placement stage of release 2.1, unchanged, left nine failing
endpoints, all in one class, the first stage of the H5 FIR multiply (``x_i * high_i - x_q * high_q`` of
``hre_cmac`` in one cycle, 26 to 30 cells deep)::

  worst slack max -0.392
  tns max -2.083
  u_h5      -0.392     5    26  u_h5.u_fir.operand_qo[*] -> u_h5.u_fir.u_mac_odd.real_high[*]
  u_h5      -0.262     4    30  u_h5.u_fir.operand_qo[*] -> u_h5.u_fir.u_mac_odd.imag_high[*]

The next classes were an H5 RAM read (+0.030 ns) and the H3 LMS update from its read registers (+0.036 ns). The
read registers were placed up to 243 um from their pins, with 33 buffers on the read data of ``u_h5.u_ram_io``.

With the placement fixes
------------------------

The placement stage then took the two fixes of run record g1-ram-paths and the chain rule of the review's S3:
every coefficient RAM's read registers beside their ``B_DOUT`` pins and held, the buffers between removed, the H5
clear flag held mid-block with its own tree, and each chain starting on the clk_core flop nearest its ``scan_in``
pin. The same netlist placed so:

================================  ======================  ======================
Figure after placement            committed flow          with the fixes
================================  ======================  ======================
worst setup, TNS                  -0.392 ns, -2.083 ns    -0.351 ns, -0.671 ns
worst class                       H5 FIR multiply         error-power monitor
FIR multiply classes              -0.392 ns               +0.007 ns
worst RAM read                    +0.030 ns               +0.573 ns
read registers from their pins    up to 243 um            32.1 um at most
farthest H5 clear pin from flag   1.4 mm                  757 um
chain heads                       not held                clk_core, 183 to 226 um
================================  ======================  ======================

The remaining failure, ``u_out.u_monitor.energy_q[*] -> err_power[*]`` with two endpoints 26 cells deep, drove
0.14 and 0.17 pF over long wires in its first two stages, and the clock stage's repair closed it (+0.511 ns after
the tree). The FIR classes moved by 0.4 ns between placements of one netlist. Placement alone moved a class by 0.3
to 0.5 ns in these runs, so one placement is a weak basis for an RTL change.

Pipeline variants, not taken
----------------------------

The plan's review (S1) says a cycle for the FIR or the update can only come from the combiner. Two variants were
written and run in a copy of the sources, never in ``rtl/``:

- The multiply in two cycles: each MAC registers its eight single products, the next cycle adds both taps' products
  of each coefficient half, the pair sum and the accumulate follow, and the replica comes at ``8s+17``. The
  combiner merges its sum and difference into one three-input sum, ``(w <<< 2) - h3 - h5``, at ``8s+18``, so the
  output stays at ``8s+20``, the error sign at ``8s+22`` and the error power at ``8s+23``.
- The products registered and the pair sum formed from all sixteen in the next cycle, with the replica at
  ``8s+16`` and the combiner untouched.

Both passed all twelve runs of the testbench at 7.518 ns and at 6.666 ns in Verilator and in the four-state
simulator, and a trace of every port and of the error sign, error power, clip pulse and STATUS matched the 2.1 RTL
cycle for cycle in all 24 runs. Placed with the committed flow:

================================  ==========  ==========  ==========
Figure                            2.1 RTL     variant 1   variant 2
================================  ==========  ==========  ==========
cells                             44,516      45,063      45,138
registers                         5,709       6,125       5,997
area (um2)                        1,461,345   1,485,225   1,479,155
worst setup after placement (ns)  -0.392      -0.196      -0.258
================================  ==========  ==========  ==========

In both variants the worst path was no longer in the multiply but on a scan chain's last flop, whose output drives
the ``scan_out`` buffer at the south edge. With the placement fixes the 2.1 RTL already had +0.007 ns on the FIR,
and its routed layout closed at sign-off with +0.513 ns at 6.666 ns (run record route-13). No timing report of a
layout with the fixes gave a reason for a new stage, so release 3.0 keeps the 2.1 pipeline and RTL, and with them
the testbench's and the mutants' results on that RTL. The variants add 300 to 400 registers and would need their
own mutant draw.

Not checked
-----------

The variants were placed with the flow of release 2.1 only, not with the placement fixes, and were not taken
through the clock tree or routing.
