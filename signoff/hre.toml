include = "signoff/hre.limits.toml"
design = "design.json"

[files]
synth = "build/hre/synth/hre.v"
def = "build/hre/7_eco.def"
gds = "build/hre/7_eco.gds"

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
