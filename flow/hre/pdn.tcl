# Power grid: Metal5 across, TopMetal1 up, supply pins on TopMetal1, Metal5 over the RAMs' supply bars

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
# Metal5 straps lie midway between Metal1 rails and stay 1 um wide: a wider strap keeps the rails beside it from their via stacks
# to TopMetal1 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 36.8 -pitch 75.6 -offset 20.29
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# RAMs
# The RAMs lie R0 or MX only, so their Metal4 supply bars stay upright and every Metal5 stripe crosses them.
define_pdn_grid -name rams -macro -cells $ram_cells -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid rams -layer Metal5 -width 3.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}

pdngen
