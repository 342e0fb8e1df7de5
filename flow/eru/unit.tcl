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

# The unit's chains: all scan flops on them, each chain on one clock, each ending on a flop
# that reset sets and that is no synchronizer's first stage
proc check_unit_chains {} {
    global scan_chains core_first_chain ring_chain synchronizer_first_stage chain_end_pattern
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
        if {![string match $chain_end_pattern [[lindex $members end] getName]]} {
            fail "chain $chain ends on [[lindex $members end] getName], which no reset sets"
        }
    }
    puts "scan chains $core_first_chain to $ring_chain: lengths $lengths"
    return $lengths
}

# The unit's chains run as loops from the west end, where their ports are. The flops of one
# clock, sorted from south to north, are split into equal chains, and each chain into a southern
# band that is walked east and a northern band that is walked back west, in columns of the given
# width. A chain ends on a flop that matches end_pattern and not last_pattern (a
# synchronizer's first stage, which must not drive a port), so the nearest such flop before
# the end trades places with the last one.
proc stitch_unit_chains {flops numbers column buffer_cell last_pattern end_pattern} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 1 $located]
    set total [llength $located]
    set chains [llength $numbers]
    if {$total < 2 * $chains} {
        fail "only $total scan flops for $chains chains"
    }
    set lengths {}
    for {set index 0} {$index < $chains} {incr index} {
        set chain [lindex $numbers $index]
        set members [lrange $located [expr {$index * $total / $chains}] [expr {($index + 1) * $total / $chains - 1}]]
        set half [expr {[llength $members] / 2}]
        set order [concat [walk_band [lrange $members 0 $half-1] $column 1] \
            [walk_band [lrange $members $half end] $column -1]]

        set end [expr {[llength $order] - 1}]
        set swap $end
        while {$swap >= 0 && ([string match $last_pattern [[lindex $order $swap] getName]]
                              || ![string match $end_pattern [[lindex $order $swap] getName]])} {
            incr swap -1
        }
        if {$swap < 0} {
            fail "no flop of chain $chain can end it"
        }
        if {$swap != $end} {
            set moved [lindex $order $swap]
            set order [lreplace $order $swap $swap [lindex $order $end]]
            set order [lreplace $order $end $end $moved]
        }

        connect_unit_chain $chain $order $buffer_cell
        lappend lengths [llength $order]
    }
    return $lengths
}

# The instances of a band ({x y inst} each, in dbu) in walking order, east (direction 1) or west (-1)
proc walk_band {located column direction} {
    set width [dbu $column]
    set keyed {}
    foreach entry $located {
        lassign $entry x y inst
        set index [expr {$x / $width}]
        lappend keyed [list [expr {$direction * $index}] [expr {$index % 2 ? -$y : $y}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed { lindex $entry 2 }]
}

# Chain wiring from scan_in to scan_out through the flops in order
proc connect_unit_chain {chain order buffer_cell} {
    set block [ord::get_db_block]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        fail "no port for scan chain $chain"
    }
    set master [[ord::get_db] findMaster $buffer_cell]

    # The scan input gets the port buffer that buffer_ports left out, since the port had no
    # load then. Without it the ring chain's first flop, right at the pin, misses hold.
    set in_net [odb::dbNet_create $block "scan_in_chain_$chain"]
    set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [$in_port getNet]
    [$buffer findITerm Y] connect $in_net
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $in_net
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # A buffer beside the last flop drives the scan output on a net of its own. The old net,
    # the tie cell's constant through a port buffer, goes with whatever only it used.
    set old [$out_port getNet]
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $out_port disconnect
    $out_port connect $out_net
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    if {$old ne "NULL"} {
        scan_remove_unloaded $old
    }
}

# Length and end flops of each of the unit's chains
proc report_unit_chains {report} {
    global core_first_chain ring_chain
    set file [open $report w]
    puts $file [format "%-6s %-9s %6s  %-18s %s" "chain" "clock" "flops" "first flop (um)" "last flop (um)"]
    for {set chain $core_first_chain} {$chain <= $ring_chain} {incr chain} {
        set members [scan_chain_members $chain scan_in]
        set ends {}
        foreach inst [list [lindex $members 0] [lindex $members end]] {
            lassign [$inst getLocation] x y
            lappend ends [format "%.1f, %.1f" [um $x] [um $y]]
        }
        puts $file [format "%-6d %-9s %6d  %-18s %s" $chain [flop_clock_port [lindex $members 0]] [llength $members] {*}$ends]
    }
    close $file
    puts [exec cat $report]
}

# Worst setup and hold slack through every scan port, with the setup path's other end
proc report_scan_ports {report} {
    set file [open $report w]
    puts $file [format "%-14s %11s %10s  %s" "port" "setup (ps)" "hold (ps)" "other end of the setup path"]
    set missing {}
    foreach direction {scan_in scan_out} {
        for {set bit 0} {$bit < 37} {incr bit} {
            set port [get_ports "$direction\[$bit\]"]
            # Read each search's result before the next one, which frees it.
            set setup [find_timing_paths -path_delay max -through $port -group_path_count 1]
            if {![llength $setup]} {
                lappend missing "$direction\[$bit\]"
                continue
            }
            set path_end [lindex $setup 0]
            set setup_slack [sta::time_sta_ui [$path_end slack]]
            if {$direction eq "scan_in"} {
                set other [get_full_name [[$path_end vertex] pin]]
            } else {
                set other [get_full_name [[[$path_end path] start_path] pin]]
            }
            set hold [find_timing_paths -path_delay min -through $port -group_path_count 1]
            if {![llength $hold]} {
                lappend missing "$direction\[$bit\]"
                continue
            }
            puts $file [format "%-14s %11.1f %10.1f  %s" "$direction\[$bit\]" $setup_slack \
                [sta::time_sta_ui [[lindex $hold 0] slack]] $other]
        }
    }
    close $file
    if {[llength $missing]} {
        fail "no timed path through [join $missing {, }]"
    }
    puts [exec cat $report]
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

# Locations every step along a path of points ({x y} in dbu), from the first point on, ending
# on the last point
proc trunk_sites {points step} {
    set sites {}
    set carried 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points $index-1] x1 y1
        lassign [lindex $points $index] x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        set position [expr {$step - $carried}]
        while {$position < $length} {
            set fraction [expr {double($position) / $length}]
            lappend sites [list [expr {round($x1 + $fraction * ($x2 - $x1))}] [expr {round($y1 + $fraction * ($y2 - $y1))}]]
            incr position $step
        }
        set carried [expr {$length - ($position - $step)}]
    }
    lappend sites [lindex $points end]
    return $sites
}

# A clock buffer at a location, driven from a net; returns the new net that it drives
proc clock_buffer {input_net name master_name location} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    set core [$block getCoreArea]
    lassign $location x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

# The slow and fast corners with the partition's view of each
proc load_unit_checkpoint_corners {file corners} {
    global vts
    load_checkpoint_corners $file $corners $vts [list [string map {_SS.lib _@CORNER@.lib} $::env(PARTITION_LIB)]]
}

# Latest rising arrival at a pin, in ps
proc rise_arrival {pin} {
    set latest ""
    set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set time [[$paths next] arrival]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    if {$latest eq ""} {
        fail "no rising arrival at $pin"
    }
    return [sta::time_sta_ui $latest]
}

# Routed wire length by layer of each of the nets, read from a DEF
proc routed_lengths {def_file nets} {
    set lengths {}
    set file [open $def_file r]
    set net ""
    set dbu 1000.0
    while {[gets $file line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            set dbu [expr {double($units)}]
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set net [expr {$name in $nets ? $name : ""}]
        }
        if {$net eq ""} continue
        # A wide-rule segment carries an extension value after each point.
        if {[regexp {(?:ROUTED|NEW) (M\d) \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)} $line -> layer x1 y1 x2 y2]} {
            if {$x2 eq "*"} { set x2 $x1 }
            if {$y2 eq "*"} { set y2 $y1 }
            dict set lengths $net $layer [expr {[dict exists $lengths $net $layer] ? [dict get $lengths $net $layer] : 0.0}]
            dict set lengths $net $layer [expr {[dict get $lengths $net $layer] + (abs($x2 - $x1) + abs($y2 - $y1)) / $dbu}]
        }
        if {[string match *\; $line]} {
            set net ""
        }
    }
    close $file
    return $lengths
}

# The trunk and H-tree stage by stage: cell, routed wire by layer against the designed wire
# of the global route stage's plan file, delays and slews. A net whose routed M6 or M7 wire
# strays from its plan by more than 2 um and 5%, or that carries more wire on M1 to M5 than
# 2 um a pin for its via stacks, fails the stage.
proc report_trunk {def_file report plan_file} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^clk_(trunk|h)_} [$inst getName]]} { lappend names [$inst getName] }
    }
    set order {}
    foreach name [lsort -dictionary $names] {
        if {[string match clk_trunk_* $name]} { lappend order $name }
    }
    foreach name {clk_h_west clk_h_column_0 clk_h_column_1 clk_h_east clk_h_column_2 clk_h_column_3} {
        if {$name in $names} { lappend order $name }
    }
    set nets [lmap name $order { [[[$block findInst $name] findITerm Y] getNet] getName }]
    set port_net [[[$block findBTerm clk] getNet] getName]
    set lengths [routed_lengths $def_file [concat [list $port_net] $nets]]
    if {![file exists $plan_file]} {
        fail "missing trunk plan $plan_file"
    }
    set plan {}
    foreach line [split [exec cat $plan_file] \n] {
        if {[string match #* $line] || $line eq ""} continue
        dict set plan [lindex $line 0] [lrange $line 1 end]
    }

    set file [open $report w]
    puts $file "Trunk and H-tree, rising edge, latest arrival over the loaded corners, on extracted parasitics"
    puts $file [format "%-16s %-22s %8s %8s %8s %8s  %-34s %-18s %s" stage cell "in (ps)" "cell" "out (ps)" "slew" "wire (um by layer)" "plan (um)" "loads: wire delay (ps), slew (ps)"]
    set wire {}
    if {[dict exists $lengths $port_net]} {
        dict for {layer length} [dict get $lengths $port_net] { lappend wire [format "%s %.1f" $layer $length] }
    }
    set port_plan [expr {[dict exists $plan $port_net] ? [dict get $plan $port_net] : {}}]
    puts $file [format "%-16s %-22s %8s %8s %8.1f %8s  %-34s %-18s %s" clk port "" "" [rise_arrival clk_trunk_0/A] "" [join $wire ", "] \
        [join [lmap {layer length} $port_plan { string cat "$layer $length" }] ", "] ""]
    # Every wide-rule net has a plan. Its jogs may run on M7 or M5.
    set strays {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && ![dict exists $plan [$net getName]]} {
            lappend strays "[$net getName] has no plan"
        }
    }
    dict for {net planned} $plan {
        set routed [expr {[dict exists $lengths $net] ? [dict get $lengths $net] : {}}]
        foreach layer {M6 M7 M1 M2 M3 M4 M5} {
            if {![dict exists $routed $layer]} { dict set routed $layer 0.0 }
        }
        set jog [dict get $planned jog]
        set m6 [dict get $routed M6]
        set m7 [dict get $routed M7]
        if {abs($m6 - [dict get $planned M6]) > 2.0 + 0.05 * [dict get $planned M6]} {
            lappend strays [format "%s: %.1f um of M6 against %.1f planned" $net $m6 [dict get $planned M6]]
        }
        if {$m7 < [dict get $planned M7] - 2.0 - 0.05 * [dict get $planned M7]
            || $m7 > [dict get $planned M7] + $jog + 2.0 + 0.05 * [dict get $planned M7]} {
            lappend strays [format "%s: %.1f um of M7 against %.1f planned and %.1f of jogs" $net $m7 [dict get $planned M7] $jog]
        }
        set lower [expr {[dict get $routed M1] + [dict get $routed M2] + [dict get $routed M3] + [dict get $routed M4] + [dict get $routed M5]}]
        set pins [expr {[llength [[$block findNet $net] getITerms]] + [llength [[$block findNet $net] getBTerms]]}]
        if {$lower > 2.0 * $pins + $jog} {
            lappend strays [format "%s: %.1f um on M1 to M5 for %d pins and %.1f um of jogs" $net $lower $pins $jog]
        }
    }
    foreach name $order net $nets {
        set inst [$block findInst $name]
        set in [rise_arrival $name/A]
        set out [rise_arrival $name/Y]
        set wire {}
        if {[dict exists $lengths $net]} {
            dict for {layer length} [dict get $lengths $net] { lappend wire [format "%s %.1f" $layer $length] }
        }
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend loads [format "%s %.1f, %.1f" $pin [expr {[rise_arrival $pin] - $out}] [get_property [get_pins $pin] slew_max_rise]]
        }
        set net_plan [expr {[dict exists $plan $net] ? [dict get $plan $net] : {}}]
        puts $file [format "%-16s %-22s %8.1f %8.1f %8.1f %8.1f  %-34s %-18s %s" $name [[$inst getMaster] getName] $in [expr {$out - $in}] $out \
            [get_property [get_pins $name/Y] slew_max_rise] [join $wire ", "] \
            [join [lmap {layer length} $net_plan { string cat "$layer $length" }] ", "] [join $loads "; "]]
    }
    if {[llength $strays]} {
        puts $file "off the plan:\n[join $strays \n]"
    } else {
        puts $file "every net on its planned layers"
    }
    close $file
    if {[llength $strays]} {
        fail "trunk wire off its plan: [join $strays {; }]"
    }
}

# Designed routes of the trunk and H-tree
# Every net of the rule clock_trunk runs on the plan's layers: M7 up the west margin, M6
# along the spine, short M7 jogs between a buffer's row and its run, and a via stack at
# each pin. These guides replace the global router's for those nets, so their wires, and
# with them the partition pins' arrival, do not follow the congestion of one run. Each
# horizontal run takes a gcell row of its own, the nearest to its pins that the grid's
# straps leave open and that no overlapping run of another net holds.

# Index of the gcell that holds a coordinate, from the grid's start lines
proc gcell_index {lines value} {
    set index 0
    while {$index + 1 < [llength $lines] && [lindex $lines $index+1] <= $value} {
        incr index
    }
    return $index
}

# Boxes that a wide wire must keep off, on each of M6 and M7: the grid's straps and the partitions
proc trunk_obstructions {} {
    set block [ord::get_db_block]
    set boxes {M6 {} M7 {}}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {[dict exists $boxes $layer]} {
                    dict lappend boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach inst [partitions] {
        set box [$inst getBBox]
        foreach layer {M6 M7} {
            dict lappend boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# A run is open when the obstructions beside it leave at least three quarters of its gcells
# across the run, enough for a wire of the rule at its spacing
proc trunk_run_open {obstructions layer x_min y_min x_max y_max} {
    set horizontal [expr {$layer eq "M6"}]
    set across [expr {$horizontal ? $y_max - $y_min : $x_max - $x_min}]
    set covered 0
    foreach box [dict get $obstructions $layer] {
        lassign $box bx_min by_min bx_max by_max
        if {$bx_min >= $x_max || $bx_max <= $x_min || $by_min >= $y_max || $by_max <= $y_min} continue
        incr covered [expr {$horizontal ? min($by_max, $y_max) - max($by_min, $y_min) : min($bx_max, $x_max) - max($bx_min, $x_min)}]
    }
    return [expr {4 * $covered < $across}]
}

# The designed guides of every wide-rule net, as {net {layer via_layer x_min y_min x_max y_max to_term} ...}
proc designed_trunk_guides {nets} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        fail "no gcell grid: designed guides need the global router's grid"
    }
    set die [$block getDieArea]
    set xs [concat [$grid getGridX] [list [$die xMax]]]
    set ys [concat [$grid getGridY] [list [$die yMax]]]
    set obstructions [trunk_obstructions]
    set layers {M1 M2 M3 M4 M5 M6 M7}
    set taken {}
    set guides {}

    # pins of every net: gcell column and row, layer, and whether it drives
    set net_pins {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "no net $name for the designed guides"
        }
        set pins {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [lindex [$bpin getBoxes] 0]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend pins [list [gcell_index $xs $x] [gcell_index $ys $y] [[$box getTechLayer] getName] 1]
            }
        }
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend pins [list [gcell_index $xs $x] [gcell_index $ys $y] M1 [$iterm isOutputSignal]]
        }
        dict set net_pins $name $pins
    }

    foreach name $nets {
        set pins [dict get $net_pins $name]
        set driver [lsearch -inline -index 3 $pins 1]
        set loads [lsearch -all -inline -index 3 $pins 0]
        if {$driver eq "" || ![llength $loads]} {
            fail "$name needs one driver and a load for its designed guides"
        }
        lassign $driver driver_column driver_row

        # A driver far below its loads climbs on M7 first, in the nearest open column east of it.
        set load_rows [lsort -integer -unique [lmap pin $loads { lindex $pin 1 }]]
        set climb [expr {[lindex $load_rows 0] - $driver_row > 4}]
        set home_row [expr {$climb ? [lindex $load_rows 0] : $driver_row}]
        set run_columns [lmap pin [expr {$climb ? $loads : $pins}] { lindex $pin 0 }]
        if {$climb} {
            for {set column $driver_column} {$column < [llength $xs] - 1} {incr column} {
                if {[trunk_run_open $obstructions M7 [lindex $xs $column] [lindex $ys $driver_row] \
                         [lindex $xs $column+1] [lindex $ys $home_row+1]]} break
            }
            set climb_column $column
            lappend run_columns $climb_column
        }
        set first [tcl::mathfunc::min {*}$run_columns]
        set last [tcl::mathfunc::max {*}$run_columns]

        # the run's row: the nearest open one, north first on a tie, that no overlapping run
        # holds and in which no other net has a pin, whose via stack the run would have to pass
        set foreign {}
        dict for {other other_pins} $net_pins {
            if {$other ne $name} { lappend foreign {*}$other_pins }
        }
        set row ""
        for {set offset 0} {$offset < 20} {incr offset} {
            foreach candidate [lsort -unique [list [expr {$home_row + $offset}] [expr {$home_row - $offset}]]] {
                if {$row ne ""} break
                set free 1
                foreach entry $taken {
                    lassign $entry taken_row taken_first taken_last
                    if {$taken_row == $candidate && $taken_first <= $last && $taken_last >= $first} {
                        set free 0
                    }
                }
                foreach pin $foreign {
                    lassign $pin pin_column pin_row
                    if {$pin_row == $candidate && $pin_column >= $first && $pin_column <= $last} {
                        set free 0
                    }
                }
                if {$free && [trunk_run_open $obstructions M6 [lindex $xs $first] [lindex $ys $candidate] \
                                  [lindex $xs $last+1] [lindex $ys $candidate+1]]} {
                    set row $candidate
                }
            }
            if {$row ne ""} break
        }
        if {$row eq ""} {
            fail "no open M6 row within 20 gcells of the spine for $name"
        }
        lappend taken [list $row $first $last]

        set entries {}
        # the horizontal run on M6
        lappend entries [list M6 M6 [lindex $xs $first] [lindex $ys $row] [lindex $xs $last+1] [lindex $ys $row+1] 0]

        # the climb: M6 from the driver's gcell to the climb column, M7 up to the run's row
        set stacked {}
        if {$climb} {
            set low [expr {min($driver_column, $climb_column)}]
            set high [expr {max($driver_column, $climb_column)}]
            if {![trunk_run_open $obstructions M6 [lindex $xs $low] [lindex $ys $driver_row] [lindex $xs $high+1] [lindex $ys $driver_row+1]]} {
                fail "M6 is closed between the driver of $name and its climb column"
            }
            lappend entries [list M6 M6 [lindex $xs $low] [lindex $ys $driver_row] [lindex $xs $high+1] [lindex $ys $driver_row+1] 0]
            foreach climb_row [list $driver_row $row] {
                lappend entries [list M6 M7 [lindex $xs $climb_column] [lindex $ys $climb_row] \
                    [lindex $xs $climb_column+1] [lindex $ys $climb_row+1] 0]
            }
            lappend entries [list M7 M7 [lindex $xs $climb_column] [lindex $ys [expr {min($driver_row, $row)}]] \
                [lindex $xs $climb_column+1] [lindex $ys [expr {max($driver_row, $row) + 1}]] 0]
            set stacked [list $driver]
        }

        # each pin: a jog on M7 between its row and the run's, in the nearest open column, and a
        # via stack from its layer to M6
        foreach pin $pins {
            lassign $pin column pin_row pin_layer
            set x_min [lindex $xs $column]
            set x_max [lindex $xs $column+1]
            if {$pin_row != $row && $pin ni $stacked} {
                set low [expr {min($pin_row, $row)}]
                set high [expr {max($pin_row, $row)}]
                set jog ""
                foreach step {0 1 -1 2 -2 3 -3} {
                    set candidate [expr {$column + $step}]
                    if {[trunk_run_open $obstructions M7 [lindex $xs $candidate] [lindex $ys $low] \
                             [lindex $xs $candidate+1] [lindex $ys $high+1]]} {
                        set jog $candidate
                        break
                    }
                }
                if {$jog eq ""} {
                    fail "M7 is closed within three gcells of the pin of $name in gcell $column $pin_row"
                }
                if {$jog != $column} {
                    lappend entries [list M6 M6 [lindex $xs [expr {min($jog, $column)}]] [lindex $ys $pin_row] \
                        [lindex $xs [expr {max($jog, $column) + 1}]] [lindex $ys $pin_row+1] 0]
                }
                foreach jog_row [list $pin_row $row] {
                    lappend entries [list M6 M7 [lindex $xs $jog] [lindex $ys $jog_row] [lindex $xs $jog+1] [lindex $ys $jog_row+1] 0]
                }
                lappend entries [list M7 M7 [lindex $xs $jog] [lindex $ys $low] [lindex $xs $jog+1] [lindex $ys $high+1] 0]
            }
            set y_min [lindex $ys $pin_row]
            set y_max [lindex $ys $pin_row+1]
            for {set index [lsearch $layers $pin_layer]} {$index < 5} {incr index} {
                set layer [lindex $layers $index]
                lappend entries [list $layer [lindex $layers $index+1] $x_min $y_min $x_max $y_max \
                    [expr {$layer eq $pin_layer}]]
            }
            if {$pin_layer eq "M6"} {
                lappend entries [list M6 M6 $x_min $y_min $x_max $y_max 1]
            }
        }
        dict set guides $name $entries
    }
    return $guides
}

# Replace a net's guides by a list of {layer via_layer x_min y_min x_max y_max to_term}
proc set_net_guides {net entries} {
    set tech [ord::get_db_tech]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach entry $entries {
        lassign $entry layer via_layer x_min y_min x_max y_max to_term
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
            [odb::new_Rect $x_min $y_min $x_max $y_max] 0]
        $guide setIsConnectedToTerm $to_term
    }
}

# Planned wire of each designed net, dbu by layer: the runs on M6 and the climb on M7, and as
# "jog" the short M7 jogs between a buffer's row and its run, which the router may take on M5
proc trunk_plan_lengths {guides} {
    set plan {}
    dict for {name entries} $guides {
        dict set plan $name {M6 0 M7 0 jog 0}
        foreach entry $entries {
            lassign $entry layer via_layer x_min y_min x_max y_max
            if {$layer ne $via_layer} continue
            set length [expr {$layer eq "M6" ? $x_max - $x_min : $y_max - $y_min}]
            set kind [expr {$layer eq "M7" && $length < [dbu 5.0] ? "jog" : $layer}]
            dict set plan $name $kind [expr {[dict get $plan $name $kind] + $length}]
        }
    }
    return $plan
}
