# Scan flop swap and chain stitching on the database
# scan_replace fails on ASAP7, so the flops are swapped by odb.

# DFFHQNx<n> becomes SDFHx<n> of the same Vt, with SE on the scan enable port.
# Until the chains are stitched, each SI is tied to its own QN, so that no input floats.
proc scan_swap_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    if {$enable_net eq "NULL"} {
        fail "scan enable port $scan_enable has no net"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            fail "no scan twin for [$master getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        if {[dict get $nets QN] eq "NULL"} {
            fail "$name has no QN net"
        }
        [$scan_flop findITerm SI] connect [dict get $nets QN]
        incr swapped
    }
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Chains by location: the flops are split into equal groups from west to east, and each group
# is walked in bands of rows, alternating direction, from the south edge up.
# SDFHx has only QN, so every link inverts, which the test patterns take into account.
proc scan_stitch {chains scan_in scan_out band buffer_cell} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band_dbu [expr {round($band * $dbu)}]
    set buffer_master [[ord::get_db] findMaster $buffer_cell]
    set flops {}
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    if {$total < $chains} {
        fail "only $total scan flops for $chains chains"
    }
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set group {}
        foreach entry [lrange $flops $first $last] {
            lassign $entry x y inst
            set row [expr {$y / $band_dbu}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend group [list $row $key $inst]
        }
        set group [lsort -integer -index 1 $group]
        set group [lsort -integer -index 0 $group]

        set in_port [$block findBTerm "$scan_in\[$chain\]"]
        set out_port [$block findBTerm "$scan_out\[$chain\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            fail "no port for scan chain $chain"
        }
        set previous [$in_port getNet]
        foreach entry $group {
            set inst [lindex $entry 2]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # A buffer from the chain's last QN drives the scan output on a net of its own. The old
        # net may be the shared constant of the tie cell, which goes only when nothing else uses it.
        set old [$out_port getNet]
        set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
        $out_port disconnect
        $out_port connect $out_net
        set last [lindex $group end 2]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads 0
            set drivers {}
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
            }
            if {$loads == 0} {
                foreach iterm $drivers {
                    set driver [$iterm getInst]
                    $iterm disconnect
                    set used 0
                    foreach other [$driver getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
                    }
                    if {!$used} { odb::dbInst_destroy $driver }
                }
                odb::dbNet_destroy $old
            }
        }
        lappend lengths [llength $group]
    }
    return $lengths
}

# Follows each chain from its input port; returns the lengths, or fails on a broken chain.
proc scan_trace {chains scan_in scan_out} {
    set block [ord::get_db_block]
    set seen {}
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        set length 0
        while 1 {
            set next {}
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [$iterm getInst]
                }
            }
            if {[llength $next] == 0} break
            if {[llength $next] > 1} {
                return -code error "chain $chain forks at [$net getName]"
            }
            set inst [lindex $next 0]
            if {[dict exists $seen [$inst getName]]} {
                return -code error "chain $chain loops at [$inst getName]"
            }
            dict set seen [$inst getName] 1
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        set ends 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getName] ne "scan_out_buffer_$chain"} continue
            foreach bterm [[[[$iterm getInst] findITerm Y] getNet] getBTerms] {
                if {[$bterm getName] eq "$scan_out\[$chain\]"} { set ends 1 }
            }
        }
        if {!$ends} {
            return -code error "chain $chain does not end at $scan_out\[$chain\]"
        }
        lappend lengths $length
    }
    set total [llength [scan_flops]]
    if {[dict size $seen] != $total} {
        return -code error "the chains hold [dict size $seen] of $total scan flops"
    }
    return $lengths
}
