# Hairstreak-HRE, level hre, at the 133 MHz speed grade
include = ["signoff/hre.limits.toml", "signoff/hre.common.toml"]
design = "design.json"

# clk_core and clk_adc periods (ns)
[vars]
core_period = "7.518"
adc_period = "60.144"
