# Constraint checks of one mode on a saved stage

source flow/hre/setup.tcl

read_db $::env(STAGE_DB)
read_constraints [list $::env(STAGE_SDC)]
source $platform/setRC.tcl
estimate_parasitics -placement
check_constrained $::env(STAGE_DB).[file rootname [file tail $::env(STAGE_SDC)]].unconstrained.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
