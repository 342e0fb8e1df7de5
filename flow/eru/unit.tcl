# Procedures of the eru stages, beside those in flow/common

proc um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc load_unit_physical {} {
    global vts
    load_physical $vts
    read_lef $::env(PARTITION_LEF)
}

proc partition_lib {corner} {
    return [string map [list _SS.lib _$corner.lib] $::env(PARTITION_LIB)]
}

proc load_unit_checkpoint {file corner} {
    global vts
    if {![file exists $file]} {
        fail "missing checkpoint $file"
    }
    load_timing $corner $vts
    read_liberty [partition_lib $corner]
    read_db $file
}

# M8 and M9 have no resistance in the platform, which stops the power analysis
# (PSM-0021), so they get the values of the extraction rules.
proc set_unit_parasitics {} {
    set_parasitic_estimates
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# The partition instances, by their master, in name order
proc partitions {} {
    global partition_cell
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $partition_cell} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != 8} {
        fail "expected 8 partitions, found [llength $found]"
    }
    set sorted {}
    foreach entry [lsort -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

proc partition_index {inst} {
    if {![regexp {^u_partition_([0-7])$} [$inst getName] -> index]} {
        fail "unexpected partition instance [$inst getName]"
    }
    return $index
}
