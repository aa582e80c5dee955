# Hairstreak-HRE, level hre, at the 150 MHz speed grade
include = ["signoff/hre_150.limits.toml", "signoff/hre.common.toml"]
design = "design_150.json"

# clk_core and clk_adc periods (ns), exactly eight clk_core periods for clk_adc
[vars]
core_period = "6.666"
adc_period = "53.328"
