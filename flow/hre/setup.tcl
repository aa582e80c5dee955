# Flow procs, settings and the slow corner

source flow/lib/env.tcl
source flow/lib/checks.tcl
source flow/lib/shapes.tcl
source flow/hre/config.tcl

foreach lib $slow_libs { read_liberty $lib }
