# Hairstreak-HRE, level hre: sign-off settings shared by both speed grades
include = "signoff/hre.power.toml"

# Layout, one for both grades (make passes -D build=BUILD)
[vars]
build = "build/hre"

[files]
synth = "$build/synth/hre.v"
def = "$build/8_recover.def"
gds = "$build/8_recover.gds"

# Both grades read one functional SDC, which takes its two periods from the grade's configuration
[[mode]]
name = "func"
sdc = ["constraints/hre_func.sdc"]
vars = { CORE_PERIOD = "$core_period", ADC_PERIOD = "$adc_period" }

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
