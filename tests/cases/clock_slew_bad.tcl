# The final layout with its most loaded leaf buffer of clk_core swapped for sg13g2_buf_1

read_db $::env(BAD_LAYOUT_IN)
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Leaf buffers of the clk_core tree drive register clock pins alone
set nets [list [[$block findBTerm clk_core] getNet]]
set seen [dict create]
set leaf NULL
set leaf_loads {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || ($master eq "sg13g2_mux2_2" && [[$iterm getMTerm] getName] eq "A0")
                || ($master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK")} {
            lappend nets [output_net $inst]
        }
        if {![string match sg13g2_buf_* $master]} continue
        set loads {}
        foreach load [[output_net $inst] getITerms] {
            if {[$load isOutputSignal]} continue
            set cell [$load getInst]
            if {![[$cell getMaster] isSequential] || [string match *lgcp* [[$cell getMaster] getName]]} {
                set loads {}
                break
            }
            lappend loads [$load getName]
        }
        if {[llength $loads] > [llength $leaf_loads]} {
            set leaf $inst
            set leaf_loads $loads
        }
    }
}
if {$leaf eq "NULL"} {
    puts "clock_slew_bad: no leaf buffer on clk_core"
    exit 1
}

# The tree's buffers are kept from sizing, so the mark is taken off first.
set old [[$leaf getMaster] getName]
$leaf setDoNotTouch 0
$leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
write_db $::env(BAD_LAYOUT_OUT)

# The pins that the check must name, as it names them in its verdict
set file [open $::env(BAD_LAYOUT_PINS) w]
foreach name [concat [list [$leaf getName]/X] $leaf_loads] { puts $file "at $name (" }
close $file
puts "clock_slew_bad: [$leaf getName] ($old) is now sg13g2_buf_1, driving [llength $leaf_loads] clock pins"
