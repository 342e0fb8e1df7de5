# Procedures of the ECO stage on the routed database, shared by both levels

# Worst setup and hold slack (ps) at each corner, and the count of endpoints whose slack lies
# under the margin (ps) of its side. A level whose flow timing differs from sign-off's by a few
# ps passes its margins here, so that such an endpoint is repaired rather than left at zero.
# A scan input counts as a hold miss under its own margin, where one is given.
proc eco_timing {corners {setup_margin 0} {hold_margin 0} {scan_hold_margin ""}} {
    set figures {}
    foreach corner $corners {
        foreach side {max min} name {setup hold} margin [list $setup_margin $hold_margin] {
            # Each search frees the one before, so its result is read at once. The search gives
            # one path a group, and the worst of them is the corner's worst slack.
            set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
            if {![llength $paths]} {
                fail "no timed $side paths at corner $corner"
            }
            set worst [tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]]
            dict set figures $corner $name $worst
            set misses [find_timing_paths -path_delay $side -scenes $corner -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1]
            if {$side eq "min" && $scan_hold_margin ne ""} {
                set misses [lmap path $misses {
                    if {[string match */SI [get_full_name [$path pin]]] \
                        && [sta::time_sta_ui [$path slack]] >= $scan_hold_margin} continue
                    set path
                }]
                dict set figures $corner scan_hold_margin $scan_hold_margin
            }
            dict set figures $corner ${name}_misses [llength $misses]
            dict set figures $corner ${name}_margin $margin
        }
    }
    return $figures
}

proc eco_misses {figures} {
    set count 0
    dict for {corner values} $figures {
        incr count [dict get $values setup_misses]
        incr count [dict get $values hold_misses]
    }
    return $count
}

# Slew and capacitance violators, as a count and as the tool's listing
proc eco_electrical {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set listing [utl::teeStringEnd]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    return [list $count [string trim $listing]]
}

# Every net's pins, each with its instance's master, location and orientation
proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [$bterm getName]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# The nets that are new or whose pins changed or moved since a snapshot of eco_net_pins
proc eco_touched_nets {before} {
    set touched {}
    dict for {name terms} [eco_net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
            lappend touched $name
        }
    }
    return $touched
}

# Each net's route guides as one string, to tell which nets the global router wrote anew
proc eco_net_guides {} {
    set guides {}
    foreach net [[ord::get_db_block] getNets] {
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set guides [$net getName] [lsort $boxes]
    }
    return $guides
}

proc eco_changed_guides {before} {
    set changed 0
    set count 0
    dict for {name boxes} [eco_net_guides] {
        incr count [llength $boxes]
        if {![dict exists $before $name] || [dict get $before $name] ne $boxes} {
            incr changed
        }
    }
    return [list $changed $count]
}

proc eco_guide_count {guides} {
    set count 0
    dict for {name boxes} $guides {
        incr count [llength $boxes]
    }
    return $count
}

proc eco_filler_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Locks every placed cell, so that the legalizer moves only the cells that repair adds, and
# returns their names for eco_unlock_cells.
proc eco_lock_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend names [$inst getName]
        }
    }
    return $names
}

proc eco_unlock_cells {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "repair removed the locked cell $name"
        }
        $inst setPlacementStatus PLACED
    }
}

proc eco_cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Cells that repair added, counted by master
proc eco_new_cells {before} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict incr added [[$inst getMaster] getName]
        }
    }
    return $added
}

# Locked cells that repair gave another master go back to PLACED, so that the legalizer can
# move them off the neighbours they now overlap; returns their count.
proc eco_release_resized {locked before} {
    set block [ord::get_db_block]
    set released 0
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne [dict get $before $name]} {
            $inst setPlacementStatus PLACED
            incr released
        }
    }
    return $released
}

proc eco_destroy_wires {nets} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    return $destroyed
}

# The router's violation count at the end of each iteration, from the session's log
proc eco_route_iterations {log} {
    return [lmap {match count} [regexp -all -inline {Number of violations = ([0-9]+)} $log] { set count }]
}

# The pins that stopped the router with DRT-1231 (no access point), from the session's log
proc eco_pins_without_access {log} {
    return [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] { set pin }]]
}

proc eco_nets_of_pins {pins} {
    return [lsort -unique [lmap pin $pins { [[sta::sta_to_db_pin [get_pins $pin]] getNet] getName }]]
}

proc eco_route_first_tenth {log} {
    if {![regexp {Completing 10% with ([0-9]+) violations} $log -> count]} {
        return "not reported"
    }
    return $count
}

# A buffer for the violating loads of each net over the slew or capacitance limit on the
# extracted parasitics, halfway between the driver and those loads. repair_design cannot
# judge these nets, because it reads estimates and not the SPEF (EST-0027).
proc eco_buffer_violators {electrical buffer_cell} {
    lassign $electrical count listing
    set loads {}
    foreach line [split $listing \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
            fail "unparsed violator line: $line"
        }
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        if {[get_property $pin direction] eq "output"} {
            set pins [get_pins -of_objects $net -filter "direction == input"]
        } else {
            set pins [list $pin]
        }
        foreach load $pins {
            dict set loads [get_full_name $net] [get_full_name $load] $load
        }
    }
    if {$count && ![dict size $loads]} {
        fail "$count slew or capacitance violators, but none in the listing"
    }

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set buffers 0
    dict for {net_name pins} $loads {
        set sum_x 0.0
        set sum_y 0.0
        set driver ""
        dict for {name pin} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            set net [$iterm getNet]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            fail "net $net_name has no driving cell"
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set size [dict size $pins]
        set x [expr {($driver_x + $sum_x / $size) / 2.0 / $dbu}]
        set y [expr {($driver_y + $sum_y / $size) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $buffer_cell -load_pins [dict values $pins] -location [list $x $y] \
            -buffer_name eco_slew_buffer -net_name eco_slew_net
        incr buffers
    }
    return $buffers
}

# One section of the stage report
proc eco_report_timing {file title figures electrical} {
    puts $file $title
    puts $file [format "  %-8s %14s %14s %14s %14s" "corner" "setup WNS (ps)" "setup misses" "hold WNS (ps)" "hold misses"]
    dict for {corner values} $figures {
        puts $file [format "  %-8s %14.1f %14d %14.1f %14d" $corner [dict get $values setup] \
            [dict get $values setup_misses] [dict get $values hold] [dict get $values hold_misses]]
    }
    set values [lindex [dict values $figures] 0]
    puts $file [format "  misses: endpoints under %g ps of setup slack and under %g ps of hold slack" \
        [dict get $values setup_margin] [dict get $values hold_margin]]
    if {[dict exists $values scan_hold_margin]} {
        puts $file [format "  scan inputs (SI) miss under %g ps of hold slack" [dict get $values scan_hold_margin]]
    }
    lassign $electrical count listing
    puts $file "  slew and capacitance violators: $count"
    if {$count} {
        foreach line [split $listing \n] {
            puts $file "    $line"
        }
    }
    puts $file ""
}
