# Shared settings and small helpers of the layout flow

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc flow_fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc db_block {} { [ord::get_db] getChip }

proc block {} { [[ord::get_db] getChip] getBlock }

proc dbu {} { [[ord::get_db] getTech] getDbUnitsPerMicron }

proc to_dbu {microns} { expr {round($microns * [dbu])} }

proc to_um {units} { expr {double($units) / [dbu]} }

# Round down to a multiple of step, both in microns
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

proc macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc save_stage {name} {
    set dir $::build_dir
    write_db $dir/$name.odb
    write_def $dir/$name.def
    write_verilog $dir/$name.v
}
