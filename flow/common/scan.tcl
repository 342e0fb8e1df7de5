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
# With fold set, each group is walked down its west half from the north edge and back up its
# east half, so that a chain starts and ends beside scan ports on the north edge.
proc scan_stitch {chains scan_in scan_out band buffer_cell {fold 0} {out_buffer_cell {}}} {
    set numbers {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend numbers $chain
    }
    return [scan_stitch_flops [scan_flops] $numbers $scan_in $scan_out $band $buffer_cell {} $fold $out_buffer_cell]
}

# The same for a given set of flops on the given chain numbers. No chain ends on a flop whose
# name matches last_pattern (a synchronizer's first stage, which must not drive a port): such a
# flop trades places with the nearest one before it.
proc scan_stitch_flops {flops numbers scan_in scan_out band buffer_cell {last_pattern {}} {fold 0} {out_buffer_cell {}}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band_dbu [expr {round($band * $dbu)}]
    set buffer_master [[ord::get_db] findMaster $buffer_cell]
    if {$out_buffer_cell eq ""} {
        set out_buffer_master {}
    } else {
        set out_buffer_master [[ord::get_db] findMaster $out_buffer_cell]
        if {$out_buffer_master eq "NULL"} {
            fail "no master $out_buffer_cell"
        }
    }
    set chains [llength $numbers]
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 0 $located]
    set total [llength $located]
    if {$total < $chains} {
        fail "only $total scan flops for $chains chains"
    }
    set lengths {}
    for {set index 0} {$index < $chains} {incr index} {
        set chain [lindex $numbers $index]
        set first [expr {$index * $total / $chains}]
        set last [expr {($index + 1) * $total / $chains - 1}]
        set group {}
        foreach entry [lrange $located $first $last] {
            lassign $entry x y inst
            set row [expr {$y / $band_dbu}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend group [list $row $key $inst]
        }
        if {$fold} {
            set half [expr {[llength $group] / 2}]
            set west [lsort -integer -index 1 [lrange $group 0 $half-1]]
            set east [lsort -integer -index 1 [lrange $group $half end]]
            set group [concat [lsort -integer -decreasing -index 0 $west] [lsort -integer -index 0 $east]]
        } else {
            set group [lsort -integer -index 1 $group]
            set group [lsort -integer -index 0 $group]
        }
        if {$last_pattern ne ""} {
            set end [expr {[llength $group] - 1}]
            set swap $end
            while {$swap >= 0 && [string match $last_pattern [[lindex $group $swap 2] getName]]} {
                incr swap -1
            }
            if {$swap < 0} {
                fail "every flop of chain $chain matches $last_pattern"
            }
            if {$swap != $end} {
                set moved [lindex $group $swap]
                set group [lreplace $group $swap $swap [lindex $group $end]]
                set group [lreplace $group $end $end $moved]
            }
        }

        set in_port [$block findBTerm "$scan_in\[$chain\]"]
        set out_port [$block findBTerm "$scan_out\[$chain\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            fail "no port for scan chain $chain"
        }
        # The scan input gets a buffer of its own, since the port had no load when the ports
        # were buffered, and sign-off wants a buffer between every switching input and logic.
        set in_net [odb::dbNet_create $block "scan_in_chain_$chain"]
        set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        [$in_buffer findITerm A] connect [$in_port getNet]
        [$in_buffer findITerm Y] connect $in_net
        set pin_box [[lindex [$in_port getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
        set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
        $in_buffer setLocation $x $y
        $in_buffer setPlacementStatus PLACED
        set previous $in_net
        foreach entry $group {
            set inst [lindex $entry 2]
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # A buffer from the chain's last QN drives the scan output on a net of its own. The old
        # net may come from the shared constant of the tie cell, through port buffers, which go
        # as far as nothing else uses them.
        set old [$out_port getNet]
        set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
        $out_port disconnect
        $out_port connect $out_net
        # With out_buffer_cell given, that buffer sits at the port and drives the outside wire
        # alone, so that a timing view's output table describes the whole of the pin's drive.
        # Left at the chain's last flop, a weak buffer drove 45 um of the partition's wire
        # and the unit's as one net, which the view times 1.15 ps faster than flat timing.
        set last [lindex $group end 2]
        if {$out_buffer_master eq ""} {
            set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
            $buffer setLocation {*}[$last getLocation]
        } else {
            set buffer [odb::dbInst_create $block $out_buffer_master "scan_out_buffer_$chain"]
            set pin_box [[lindex [$out_port getBPins] 0] getBBox]
            set core [$block getCoreArea]
            set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$out_buffer_master getWidth])}]
            set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$out_buffer_master getHeight])}]
            $buffer setLocation $x $y
        }
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $buffer setPlacementStatus PLACED
        if {$old ne "NULL"} {
            scan_remove_unloaded $old
        }
        lappend lengths [llength $group]
    }
    return $lengths
}

# Removes a net that drives nothing, with its drivers, and so on back along their inputs.
proc scan_remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm } else return
    }
    set inputs {}
    foreach iterm $drivers {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {$used} continue
        foreach other [$driver getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        scan_remove_unloaded $input
    }
}

# The scan inputs and ports that a net reaches, directly or through buffers that repair added
proc scan_net_reach {net} {
    set scan_inputs {}
    set ports {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend scan_inputs $iterm }
                continue
            }
            set inputs 0
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} { incr inputs }
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [$other getNet] }
            }
            # plain and hold buffers alike
            if {$inputs == 1 && [llength $outputs] == 1 && [regexp {^(BUF|HB)} [$master getName]]} {
                lappend nets [lindex $outputs 0]
            }
        }
    }
    return [list $scan_inputs $ports]
}

# The flops of one chain in order from its input port; fails on a fork or a loop.
proc scan_chain_members {chain scan_in} {
    set net [[[ord::get_db_block] findBTerm "$scan_in\[$chain\]"] getNet]
    set members {}
    set seen {}
    while 1 {
        set next [lindex [scan_net_reach $net] 0]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            return -code error "chain $chain forks at [$net getName]"
        }
        set inst [[lindex $next 0] getInst]
        if {[dict exists $seen [$inst getName]]} {
            return -code error "chain $chain loops at [$inst getName]"
        }
        dict set seen [$inst getName] 1
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $members
}

# Follows each chain from its input port; returns the lengths, or fails on a broken chain.
# The chains, numbered from first_chain, must hold every scan flop of the block between them.
proc scan_trace {chains scan_in scan_out {first_chain 0}} {
    set seen {}
    set lengths {}
    for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
        set members [scan_chain_members $chain $scan_in]
        foreach inst $members {
            if {[dict exists $seen [$inst getName]]} {
                return -code error "[$inst getName] is on two chains"
            }
            dict set seen [$inst getName] 1
        }
        set ports {}
        if {[llength $members]} {
            set ports [lindex [scan_net_reach [[[lindex $members end] findITerm QN] getNet]] 1]
        }
        if {"$scan_out\[$chain\]" ni $ports} {
            return -code error "chain $chain does not end at $scan_out\[$chain\]"
        }
        lappend lengths [llength $members]
    }
    set total [llength [scan_flops]]
    if {[dict size $seen] != $total} {
        return -code error "the chains hold [dict size $seen] of $total scan flops"
    }
    return $lengths
}

# Hold repair in two passes, the scan inputs to a margin of their own
# The second pass reopens the scan inputs, which the first takes out of hold timing, so that
# the functional paths get the whole margin and a shift hop only its own.
proc repair_hold {margin scan_margin} {
    set scan_inputs [get_pins -quiet */SI]
    if {![llength $scan_inputs]} {
        fail "no scan inputs for the hold repair"
    }
    set_false_path -hold -to $scan_inputs
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 20} message]} {
        puts "hold repair stopped: $message"
    }
    unset_path_exceptions -hold -to $scan_inputs
    if {[catch {repair_timing -hold -hold_margin $scan_margin -max_buffer_percent 20} message]} {
        puts "hold repair of the scan inputs stopped: $message"
    }
}
