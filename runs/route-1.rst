route-1: first routed layout of the full design
===============================================

This was the first run of the whole flow on the real netlist, from synthesis to the ECO stage and the layout part of
sign-off. Synthesis gave 43,866 cells with 5,688 registers, the floorplan a die of 2,918.16 x 1,459.08 um, and the
scan stitch eight chains of 711 flops with 8 lockup latches. It carried two floorplan fixes that earlier trial runs on
a snapshot of the placed design had called for.

H5 RAM block
------------

In the trial runs the two H5 columns stood 4.8 um apart with the block against the core's west edge. The 80 um
channel between the RAM rows, where the read registers and the update datapath sit, could then only be left at its
east end, so its nets to the window and FIR below went round the whole block. We now leave 60 um between the columns,
which opens the channel southward in its middle as well.

We counted the two-pin signal nets on each side whose routed length exceeds their bounding box by more than 0.5 mm
and 1 mm. The trial run placed an earlier netlist of about 42,000 cells.

=====================================  ============  ============  ============  =============
Floorplan                              H5, 0.5 mm    H5, 1 mm      H3, 0.5 mm    Clock (ns)
=====================================  ============  ============  ============  =============
columns 4.8 um apart (trial run)       89            77            18            3.34 / 1.07
columns 60 um apart (route-2)          18            4             15            2.593 / 0.448
=====================================  ============  ============  ============  =============

The clock column gives insertion delay and skew of clk_core by the clock report. route-2 kept this floorplan and
changed only the tree. The remaining H5 detours run through the 60 um gap, which the placer fills with cells, and the
congestion report shows its hot spots there::

  violation type: Horizontal congestion
  srcs: ... net:u_h5.u_lms.read_io\[12\] net:u_h5.u_lms.read_io\[13\] ...
  comment: capacity:15 usage:24 congestion:9
  bbox = (705.6000, 1231.2000) - (712.8000, 1238.4000) on Layer -

We checked the H3 stack for the same fault. Its two channels open westward over their whole 80 um width, toward the
window and FIR, so none is closed in. Its longest detours (about 1 mm) belong to cells that the placer put between
the two pairs or below the stack. route-3 tried keep-outs for both gaps.

Notch pins
----------

The trial runs left 75 router shorts, one for each ADC pin on the notch's edges, such as::

  violation type: Short
  srcs: net:adc_data[48] obstruction:
  bbox = (1260.8600, 714.4190) - (1261.0600, 714.4210) on Layer Metal2

The router ends each pin's wire on the notch edge itself, and a wire that touches the notch obstruction counts as a
short. On each pin layer (Metal2 on the north edge, Metal3 on the east edge) the obstruction now stops 0.5 um short of
the notch edge beside the span of the pins. The floorplan check accepts a band of up to 1 um along the notch's inner
edges, and was seen to fail on a copy of the DEF with the Metal2 obstruction removed. route-1 routed with no marker.

Result
------

Setup and hold were met in every mode and corner after the ECO stage (setup +0.350 ns, hold +0.122 ns by sign-off),
with no overflow, no router marker and no antenna violation. Two sign-off groups failed::

  FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 2 pins over; worst clk_core_branch_3/X 11 (at most 8), clk_h5_upd_branch_4/X 9 (at most 8)
  FAIL  clocks       15 of 16 items passed
        fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2986 ns (at most 1.2), u_ring.u_node.byte_data[7]$_DFF_PP0_/CLK at 1.451, mean 2.75; 21 of 649 port registers over

route-2 has the fixes. Not run here: DRC, LVS, power, IR drop and the function and logic checks of sign-off.
