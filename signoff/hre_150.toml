# Hairstreak-HRE, level hre, at the 150 MHz speed grade
include = ["signoff/hre_150.limits.toml", "signoff/hre.common.toml"]
design = "design_150.json"

# clk_core and clk_adc periods (ns), exactly eight clk_core periods for clk_adc
[vars]
core_period = "6.666"
adc_period = "53.328"

# Power recovery: the standard-cell part of sign-off's power at least 8% below release 3.1's 64.52 mW, and the whole
# not above release 3.1's 114.66 mW (specification, Power recovery)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 59.35

[[goal]]
figure = "power_mw"
max = 114.66
