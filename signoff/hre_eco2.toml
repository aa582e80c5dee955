# ECO 2 on the routed 2.0 layout: the patched RTL and testbench, and the layout changed in metal alone. Modes,
# ports, scan, crossings and power are those of the 2.0 configuration.
include = ["signoff/hre.limits.toml", "signoff/hre.power.toml"]
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/hre.v"
def = "build/eco2/8_eco2.def"
gds = "build/eco2/8_eco2.gds"

# Every cell of the 2.0 layout stays as it was, spares included, and every mask below Metal1 with it. The netlist, its
# logic and the clock tree change by design: spare gates take new inputs, and a spare flop joins a clk_core leaf.
# The change is routed on Metal1 to Metal5 and their vias, so the supply layers above stay as they were.
[frozen]
start = "build/hre/7_eco.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "netlist, logic and clock_tree are not kept: the change wires spare cells into the logic and hangs a spare flop on a clk_core leaf"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets of the change, from the plan in the specification (Release 2.1)
[[goal]]
figure = "nets_rerouted"
max = 53

[[mode]]
name = "func"
sdc = ["constraints/hre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan port budgets while shifting, against the mean scan_clk arrival
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Scan ports in func: no chain shifts, but scan_in still reaches an SCD pin and scan_out follows the last flop of its
# chain, so both keep the demodulator's budget against the mean clk_core arrival
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.4]

# Functional ports while shifting: their flops shift with the chains, so they keep the scan ports' budget
[[timing.port]]
name = ["adc_*", "ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["dem_*", "ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after placement"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes a lockup latch where it goes from one clock tree to another, so shift holds on the skew between trees"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_ring_n"]
to = ["u_rs_core.stage_q", "u_rs_adc.stage_q", "u_rs_ring.stage_q"]
reason = "outside reset pins, asserted asynchronously and released through the reset synchronizer of their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe.u_fifo.reader_up_q", "u_fe.u_fifo.writer_up_q", "u_ring.core_up", "u_ring.ring_up"]
reason = "each side's out-of-reset flag, synchronized into the other side before it blocks or clears the crossing there"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe.enable_q", "u_fe.u_fifo.ack_q", "u_fe.u_fifo.overflow_q", "u_fe.u_fifo.rd_gray_q", "u_fe.u_fifo.wr_gray_q", "u_ring.u_cfg_handshake.acknowledge", "u_ring.u_cfg_handshake.request", "u_ring.u_status_handshake.acknowledge", "u_ring.u_status_handshake.request"]
reason = "front-end enable and its acknowledge, overflow flag, Gray FIFO pointers, and the toggles of both ring handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_fe.u_fifo.word_q"]
to = ["u_fe.word_q"]
reason = "FIFO words, read only after their Gray write pointer has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cfg_handshake.word"]
to = ["u_ring.u_cfg_handshake.address", "u_ring.u_cfg_handshake.cfg_data"]
reason = "register word held by the ring side until the acknowledge, taken once the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status_handshake.word"]
to = ["u_ring.u_status_handshake.snapshot"]
reason = "status snapshot held by the core side until the acknowledge, taken once the synchronized request toggles"

[[crossing]]
scheme = "static"
from = ["u_fe.u_fifo.word_q"]
to = ["scan_out"]
modes = ["func"]
reason = "a scan chain ends on a FIFO word flop; scan_out carries data only while shifting, and the top level ignores it in functional mode"

[[crossing]]
scheme = "static"
from = ["u_rs_ring.stage_q"]
to = ["scan_out"]
modes = ["func"]
reason = "a scan chain ends on the last stage of the ring's reset synchronizer; scan_out carries data only while shifting, and the top level ignores it in functional mode"

# Power and IR drop at the slow corner, where the specification states its targets
[power]
corner = "slow_1p08V_125C"
