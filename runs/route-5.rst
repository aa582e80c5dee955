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

Trunk report
------------

The clock report on the ECO layout, as ``make handoff`` copies it for integration (slow corner, extracted
parasitics at maximum RC, 5% derates)::

  clk_core at the slow corner, derates as the constraints set them, parasitics extracted, capacitance at 112%
  
  Latency at each gate (ns)
    gate                   CLK_late CLK_early GCLK_late
    u_cg_h5.u_icg             0.867    0.766    1.018
    u_cg_out.u_icg            0.867    0.766    1.015
    u_cg_h5_upd.u_icg         0.867    0.766    1.017
    u_cg_h3_upd.u_icg         0.867    0.766    1.030
    u_cg_h3.u_icg             0.867    0.766    1.033
    u_cg_fe.u_icg             0.867    0.766    1.024
  
  Spread of arrivals within each region (ns)
    region                  sinks late_min late_max   spread early_min
    u_cg_h5.u_icg            1261    2.312    2.500    0.188    2.048
    u_cg_out.u_icg            448    2.358    2.421    0.063    2.092
    u_cg_h5_upd.u_icg         509    2.428    2.458    0.029    2.153
    u_cg_h3_upd.u_icg         508    2.456    2.545    0.089    2.175
    u_cg_h3.u_icg            1261    2.521    2.601    0.080    2.230
    u_cg_fe.u_icg             525    2.456    2.477    0.021    2.174
    ungated                   314    2.452    2.477    0.025    2.178
  
  Clock pins: 4826, of which RAM pins: 17
  Mean late arrival: 2.479 ns
  Insertion delay: 2.601 ns at u_h3.u_fir.keep_qo\[9\]$_DFF_P_/CLK (limit 2.700)
  Skew: 0.452 ns, u_h3.u_fir.keep_qo\[9\]$_DFF_P_/CLK late against u_h5.u_ram_ie.u_mem/A_CLK early (limit 0.600)
  PASS
