route-5: scan ports constrained in func, final layout
=====================================================

With the chains stitched in the placement stage, the early sign-off in CI saw the scan ports connected in func for
the first time and failed::

  fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 3 more
  fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

In func no chain shifts, but each scan_in still reaches an SCD pin and each scan_out follows the last flop of its
chain. The func constraints now give both the demodulator's budget (0 to 3.4 ns against the mean clk_core arrival),
and the sign-off configuration has the matching port entries for func. The early sign-off then passed lock,
constrained, sdc and exceptions.

route-5 rebuilt everything from synthesis with that change. The route stage also stops now before detailed routing
when setup misses by more than 0.1 ns at global route. A second run with that guard in place gave the same figures.

Result
------

=====================================================  ==============  ================
Figure                                                 route-5         Target
=====================================================  ==============  ================
setup slack, slow, func (ns)                           +0.580          0 or more
hold slack, fast, func and shift (ns)                  +0.087          0 or more
overflow at global route                               0               0
router markers, antenna violations                     0, 0            0, 0
clk_core insertion by the clock report (ns)            2.601           2.7 at most
clk_core skew by the clock report (ns)                 0.452           0.6 at most
utilization over the L by the floorplan check          52.1%           52%
port skew in shift, slow (ns)                          0.432           1.2 at most
=====================================================  ==============  ================

The die is 2,918.16 x 1,459.08 um, and the L-shaped core 3,143,299 um2, holding 816,983 um2 of standard cells
(55,002 placed, fill excluded) and 819,622 um2 of RAMs. The worst setup path runs from an H3 RAM's read data to its
read register (``u_h3.u_ram_qo.u_mem/B_DOUT[11]`` to ``u_h3.u_lms.read_qo[11]``), and the worst hold path into an H3
RAM's write address at the fast corner.

The layout part of sign-off passed every group it ran::

  PASS  placement    3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  macros       11 of 11 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
        note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Not checked in this run: DRC and LVS of the GDS, power and IR drop, the function and logic groups, and the project's
own checks (scan shift, four-state simulation, idle power, TopMetal2 spacing). The ECO stage read its own extraction,
not sign-off's parasitics. Sign-off's unjudged ``clock_skew_ns`` figure read 0.620 ns, while the clock report, with
the shared-path credit that the specification defines, reads 0.452 ns.
