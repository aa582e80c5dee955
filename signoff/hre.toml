# Hairstreak-HRE, level hre, at the 133 MHz speed grade
include = ["signoff/hre.limits.toml", "signoff/hre.common.toml"]
design = "design.json"

# clk_core and clk_adc periods (ns)
[vars]
core_period = "7.518"
adc_period = "60.144"

# Power recovery: the standard-cell part of sign-off's power at least 8% below release 3.1's 57.54 mW, and the whole
# not above release 3.1's 102.97 mW (specification, Power recovery)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 52.93

[[goal]]
figure = "power_mw"
max = 102.97
