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

# The clock port that a flop's clock pin comes from, through buffers and inverters
proc flop_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        if {$net eq "NULL"} break
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    fail "no clock port found for [$inst getName]"
}

# The unit's chains: all scan flops on them, each chain on one clock, none ending on a
# synchronizer's first stage
proc check_unit_chains {} {
    global scan_chains core_first_chain ring_chain synchronizer_first_stage
    if {[catch {scan_trace [expr {$ring_chain - $core_first_chain + 1}] scan_in scan_out $core_first_chain} lengths]} {
        fail "scan chains: $lengths"
    }
    for {set chain $core_first_chain} {$chain <= $ring_chain} {incr chain} {
        set members [scan_chain_members $chain scan_in]
        set expected [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
        foreach inst $members {
            if {[flop_clock_port $inst] ne $expected} {
                fail "chain $chain holds [$inst getName], which is not on $expected"
            }
        }
        if {[string match $synchronizer_first_stage [[lindex $members end] getName]]} {
            fail "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
        }
    }
    puts "scan chains $core_first_chain to $ring_chain: lengths $lengths"
    return $lengths
}

# Partition supply pins on VDD_RE and VSS, every other cell's on VDD_AON and VSS
proc check_unit_supplies {} {
    global partition_cell partition_power_pin partition_ground_pin switched_net ground_net always_on_net
    foreach inst [partitions] {
        foreach pin [list $partition_power_pin $partition_ground_pin] net [list $switched_net $ground_net] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
                fail "[$inst getName]/$pin is not on $net"
            }
        }
    }
    set off_supply 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $partition_cell} continue
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set expected [expr {$type eq "POWER" ? $always_on_net : $ground_net}]
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $expected} {
                if {$off_supply < 20} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                }
                incr off_supply
            }
        }
    }
    if {$off_supply} {
        fail "$off_supply supply pins of the unit's cells are not on $always_on_net or $ground_net"
    }
}

# One line for each of the worst setup paths: slack, logic levels, start and end. The levels
# are the driving pins between the launch pin and the endpoint (the path lists its pins from
# the end back).
proc report_worst_paths {report count} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [$path_end slack] $path_end]
    }
    set file [open $report w]
    puts $file [format "%-4s %10s %6s  %-56s %s" "path" "slack (ps)" "levels" "startpoint" "endpoint"]
    set index 0
    foreach entry [lrange [lsort -real -index 0 $ends] 0 $count-1] {
        set path [[lindex $entry 1] path]
        set start [[$path start_path] pin]
        set levels 0
        foreach pin [$path pins] {
            if {$pin eq $start} break
            if {[$pin is_driver]} { incr levels }
        }
        incr index
        puts $file [format "%-4d %10.1f %6d  %-56s %s" $index [sta::time_sta_ui [lindex $entry 0]] $levels \
            [get_full_name $start] [get_full_name [[[lindex $entry 1] vertex] pin]]]
    }
    close $file
    if {$index == 0} {
        fail "no paths for $report"
    }
    puts [exec cat $report]
}
