# Scan description against the netlist: chains, order, lockup latches and the shift-mode settings

proc fail {message} {
    puts "scan_chains: FAIL $message"
    exit 1
}

foreach name {SCAN_STIL SCAN_NETLIST SCAN_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [concat $::env(SCAN_STIL) $::env(SCAN_NETLIST) $::env(SCAN_LEFS)] {
    if {![file exists $file]} { fail "missing $file" }
}
foreach lef $::env(SCAN_LEFS) { read_lef $lef }
if {[info exists ::env(SCAN_LIBS)]} {
    foreach lib $::env(SCAN_LIBS) { read_liberty $lib }
}
if {[catch {read_verilog $::env(SCAN_NETLIST); link_design hre} message]} { fail "cannot link the netlist: $message" }
set block [ord::get_db_block]
set failures {}
proc mismatch {message} { lappend ::failures $message }

# Spares that a metal change has taken into use, one instance a line
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {[catch {open $::env(SPARES_USED)} handle]} { fail "cannot read the used spares in $::env(SPARES_USED)" }
    foreach line [split [read $handle] "\n"] {
        set name [string trim $line]
        if {$name eq ""} continue
        dict set used $name 1
        if {[$block findInst $name] eq "NULL"} { mismatch "the used spare $name is not in the netlist" }
    }
    close $handle
    if {![dict size $used]} { fail "$::env(SPARES_USED) names no spare" }
}

# Description
set file [open $::env(SCAN_STIL)]
set text [read $file]
close $file
set chains {}
set chain ""
set in_cells 0
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^ScanChain\s+"([^"]+)"} $line -> name]} {
        set chain [dict create name $name cells {}]
        continue
    }
    if {$chain eq ""} continue
    if {[regexp {^ScanLength\s+(\d+);} $line -> length]} { dict set chain length $length }
    if {[regexp {^ScanIn\s+"([^"]+)";} $line -> port]} { dict set chain in $port }
    if {[regexp {^ScanOut\s+"([^"]+)";} $line -> port]} { dict set chain out $port }
    if {[regexp {^ScanMasterClock\s+"([^"]+)";} $line -> port]} { dict set chain clock $port }
    if {$line eq "ScanCells"} { set in_cells 1; continue }
    if {$in_cells} {
        if {[regexp {^"([^"]+)"$} $line -> cell]} {
            dict lappend chain cells [list flop $cell]
        } elseif {[regexp {^// lockup latch (\S+)$} $line -> cell]} {
            dict lappend chain cells [list lockup $cell]
        } elseif {$line eq "!"} {
            dict lappend chain cells [list invert {}]
        } elseif {$line eq ";"} {
            set in_cells 0
        } else {
            fail "cannot read the line '$line' of chain [dict get $chain name]"
        }
    }
    if {$line eq "\}" && !$in_cells} {
        lappend chains $chain
        set chain ""
    }
}
if {![llength $chains]} { fail "[file tail $::env(SCAN_STIL)] describes no chain" }

# Shift-mode settings
foreach {setting pattern} {
    "scan_mode held at 1" {"scan_mode"=1;}
    "scan_en held at 1" {"scan_en"=1;}
    "scan_clk pulsed in every shift cycle" {Shift \{ V \{[^\}]*"scan_clk"=P;}
} {
    if {![regexp $pattern $text]} { mismatch "the description has no $setting" }
}

# Netlist walks
proc plain {name} { regsub -all {\\} $name {} }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc is_port {object} { string match "*dbBTerm*" $object }

# The port that a pin's net leads back to, through buffers and inverters, the clock gates' CLK pins and, with
# scan_mode at 1, the clock muxes' A1 pins
proc source_port {inst pin} {
    set net [net_of $inst $pin]
    for {set step 0} {$step < 200} {incr step} {
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        if {[is_port $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [net_of $inst A]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [net_of $inst CLK]
        } elseif {[string match sg13g2_mux2_* $master]} {
            set net [net_of $inst A1]
        } else {
            return ""
        }
    }
    return ""
}

# Chains, from scan_out back to scan_in
set described 0
set chained [dict create]
foreach chain $chains {
    set name [dict get $chain name]
    foreach key {length in out clock} {
        if {![dict exists $chain $key]} { fail "$name gives no scan $key" }
    }
    set out [$block findBTerm [dict get $chain out]]
    if {$out eq "NULL"} { fail "$name: no port [dict get $chain out]" }
    set walked {}
    set net [$out getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { fail "$name is open at [$net getName]" }
        if {[is_port $driver]} {
            if {[$driver getName] ne [dict get $chain in]} {
                mismatch "$name starts at [$driver getName], not [dict get $chain in]"
            }
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL"} {
            lappend walked [list flop [plain [$inst getName]]]
            dict set chained [plain [$inst getName]] 1
            set net [net_of $inst SCD]
        } elseif {[$master findMTerm GATE_N] ne "NULL"} {
            lappend walked [list lockup [plain [$inst getName]]]
            set net [net_of $inst D]
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            set net [net_of $inst A]
        } elseif {[string match sg13g2_inv_* [$master getName]]} {
            lappend walked [list invert {}]
            set net [net_of $inst A]
        } else {
            fail "$name passes [plain [$inst getName]] ([$master getName])"
        }
        if {$net eq "NULL"} { fail "$name is open at [plain [$inst getName]]" }
        if {[llength $walked] > 100000} { fail "$name loops" }
    }

    # Only an odd count of inverters between two cells inverts the data
    set folded {}
    set odd 0
    foreach cell [lreverse $walked] {
        if {[lindex $cell 0] eq "invert"} {
            set odd [expr {!$odd}]
            continue
        }
        if {$odd} { lappend folded [list invert {}] }
        set odd 0
        lappend folded $cell
    }
    if {$odd} { lappend folded [list invert {}] }
    set walked $folded
    set cells [dict get $chain cells]
    set flops [llength [lsearch -all -index 0 $cells flop]]
    if {$flops != [dict get $chain length]} { mismatch "$name lists $flops cells, ScanLength [dict get $chain length]" }
    if {$walked ne $cells} {
        set at 0
        while {[lindex $walked $at] eq [lindex $cells $at]} { incr at }
        mismatch "$name differs from the netlist at position $at: described [lindex $cells $at], netlist\
            [lindex $walked $at]"
    }

    # Every cell of the chain shifts on the master clock and with scan_en
    foreach cell $walked {
        lassign $cell kind cell_name
        if {$kind eq "invert"} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
        if {$inst eq "NULL"} { set inst [$block findInst $cell_name] }
        set clock_pin [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]
        set clock [source_port $inst $clock_pin]
        if {$clock ne [dict get $chain clock]} { mismatch "$cell_name is clocked from '$clock' in shift mode" }
        if {$kind eq "flop" && [source_port $inst SCE] ne "scan_en"} {
            mismatch "the scan enable of $cell_name does not come from scan_en"
        }
    }
    incr described $flops
    puts "scan_chains: $name, $flops flops, [llength [lsearch -all -index 0 $walked lockup]] lockup latches,\
        [dict get $chain in] to [dict get $chain out]"
}

# Every flop of the netlist is in a chain but the spares, which stay off so that a later metal change can take
# them into use. A spare flop that such a change took into use belongs on a chain like any other.
set spares_off 0
set others_off {}
set spares_on {}
set used_on 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set name [plain [$inst getName]]
    set spare [expr {[string match spare_* $name] && ![dict exists $used $name]}]
    if {[dict exists $chained $name]} {
        if {$spare} { lappend spares_on $name }
        if {[dict exists $used $name]} { incr used_on }
    } elseif {$spare} {
        incr spares_off
    } else {
        lappend others_off $name
    }
}
foreach name [lrange $others_off 0 9] {
    mismatch [expr {[dict exists $used $name] ? "the spare $name is in use and on no chain" : \
        "$name is on no chain and is no spare"}]
}
foreach name [lrange $spares_on 0 9] { mismatch "the spare $name is on a chain" }
if {[llength $others_off] + [llength $spares_on] > 10} {
    mismatch "[llength $others_off] flops off the chains that are no spares, [llength $spares_on] spares on them"
}
puts "scan_chains: $spares_off spare flops off the chains, kept for metal-only changes with CLK, D, SCD and SCE tied\
    low"
if {[dict size $used]} { puts "scan_chains: $used_on spare flops in use on the chains" }

# Clock muxes select scan_clk from scan_mode
foreach inst [$block getInsts] {
    if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
    if {![string match u_cm_*.u_mux [plain [$inst getName]]]} continue
    if {[source_port $inst S] ne "scan_mode"} { mismatch "[plain [$inst getName]] does not select on scan_mode" }
}

if {[llength $failures]} {
    foreach message [lrange $failures 0 19] { puts "  $message" }
    fail "[file tail $::env(SCAN_STIL)] does not match [file tail $::env(SCAN_NETLIST)],\
        mismatches: [llength $failures]"
}
puts "scan_chains: PASS [llength $chains] chains, $described flops, as the netlist holds them"
