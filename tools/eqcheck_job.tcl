#!/usr/bin/env tclsh
# Equivalence job of the placed netlist against the RTL: netlist copy without the scan outputs, and the job file

lassign $argv netlist folder
set removed {scan_out}

# Netlist copy
# The scan outputs leave the port list and stay as wires, so their drivers remain legal.
set lines {}
set header 1
set file [open $netlist]
foreach line [split [read $file] "\n"] {
    set name [string trim $line " \t,);"]
    if {$header && $name in $removed} {
        if {[string match "*);" $line]} {
            set last [lindex $lines end]
            lset lines end "[string trimright $last ,]);"
        }
        continue
    }
    if {$header && [string match "*);" $line]} { set header 0 }
    if {[regexp {^(\s*)output(\s+\[[^]]+\])?\s+(\S+);$} $line -> indent range port] && $port in $removed} {
        set line "${indent}wire$range $port;"
    }
    lappend lines $line
}
close $file
set file [open $folder/in/net.v w]
puts -nonewline $file [join $lines "\n"]
close $file

# Job
set libs [lmap lib $::env(EQ_LIBS) { format '%s' $lib }]
set clocks [lmap clock $::env(EQ_CLOCKS) { format '%s' $clock }]
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$::env(TOP)'"
puts $job "verilog_design2_top: '$::env(TOP)'"
puts $job "liberty_files: \[[join $libs {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "constants: {scan_en: 0, scan_mode: 0}"
# Several clocks: glitches and crossings are left to the crossing and timing checks.
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: $::env(EQ_WALL_S)"
puts $job "threads: $::env(THREADS)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
