place-3: LMS update after placement
===================================

Two runs on later revisions of the RTL placed the same netlist size on the same outline. place-3 reached a worst
setup slack of -0.264 ns and place-4 -1.501 ns, so the result swings by more than a nanosecond with small changes of
the netlist. Both lose it in the same place.

Failing paths of place-4, grouped by start and end register (setup, after design repair only):

=======  ===========  =========  =====  ===================================================
Unit     Worst (ns)   Endpoints  Depth  Start and end
=======  ===========  =========  =====  ===================================================
u_h5     -1.501       32         23     ``u_lms.read_qo[*]`` to ``u_lms.upd_qo[*]``
u_h3     -0.592       5          26     ``u_lms.leak_q[*]`` to ``u_lms.upd_qo[*]``
=======  ===========  =========  =====  ===================================================

The worst path::

  Startpoint: u_h5.u_lms.read_qo[22]$_DFF_P_
  Endpoint: u_h5.u_lms.upd_qo[10]$_DFF_P_
       3    0.151    0.959    0.918    0.918 ^ u_h5.u_lms.read_qo[22]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       2    0.070    1.084    0.802    2.857 ^ _45292_/Y (sg13g2_o21ai_1)
       2    0.077    1.174    1.065    4.298 ^ _45460_/Y (sg13g2_o21ai_1)
       2    0.082    0.968    1.241    5.539 v _45471_/Y (sg13g2_a22oi_1)
                                    -1.501   slack (VIOLATED)

The path is the whole update in one cycle: the leak shift ``c >>> L`` across the 32-bit word, the subtraction, the
added step and the saturation, 23 to 26 cells deep. Its inputs come from read registers at the RAM's data pins, which
spread over the RAM's 703 um width, so every shifter stage drives a long wire. About 4.5 ns of the 8.4 ns arrival is
weak gates driving 60 to 150 fF.

A trial timing repair on the place-4 database (sizing and buffering at the same corner, not part of the stage) met
every path:

=========================  ==========  ===========
                           WNS (ns)    TNS (ns)
=========================  ==========  ===========
after design repair        -1.501      -48.504
after trial timing repair  +0.972      0.000
=========================  ==========  ===========

So the layout can absorb the path today, but with little margin left for the tree, and with a placement that moves
it by a nanosecond. The fix we propose for the RTL is to split the update at the leak term (register ``c >>> L`` and
the step, then subtract, add and saturate in the next cycle). The architecture keeps five spare cycles in the LMS loop
for such a stage.

Not checked here: hold (-0.54 ns before any hold repair, expected before the tree), the fast corner, and routing.
