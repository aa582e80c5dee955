# Scan flops in place of plain flops
# Until the chains are stitched, each SCD reads its own Q, so a shift holds every flop and no input floats.

set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped 0
foreach inst [[block] getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_swap $plain]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] [[ord::get_db] findMaster [dict get $scan_swap $plain]] $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    if {![dict exists $nets Q]} {
        set net [odb::dbNet_create [block] "${name}_scan_q"]
        [$flop findITerm Q] connect $net
        dict set nets Q $net
    }
    [$flop findITerm SCD] connect [dict get $nets Q]
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"
