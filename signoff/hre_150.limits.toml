# Hairstreak-HRE, level hre at the 150 MHz speed grade: the specification's limits and goals
# The clocks run 12.8% faster (an ADC bank at 18.75 MS/s); every other figure is that of the 133 MHz grade.
kind = "block"
kit = "ihp-sg13g2"
cells = 31000                  # the planned size of the requirements

[limits]
# The 2% drop per rail is shared, 1.5% here and 0.5% in the top level's grid
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

# Exactly eight clk_core periods
[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 53.33
uncertainty_ns = [0.05, 1.8]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Port budgets, by interface
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [2.0, 24.0]
against = "pin"

[[timing.port]]
name = ["dem_*"]
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput of the sustained workload
[[goal]]
figure = "bench_cycles_per_output"
max = 8.0

# The outline of the 133 MHz grade: the L at 52% utilization in a 2,918.16 x 1,459.08 um bounding box
[[goal]]
figure = "die_area_um2"
min = 4257000
max = 4258500
