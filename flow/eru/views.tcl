# Abstract and timing view of the routed unit, one corner a session
source flow/eru/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/common/capacitance_ranges.tcl
source flow/eru/unit.tcl

set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set sdc_views $::env(VIEWS_SDC)
if {$corner ni {SS TT FF}} {
    fail "unknown view corner $corner"
}
file mkdir $views

# One corner a session, so that no view takes another corner's clock-to-output.
load_unit_checkpoint $build/final.odb $corner
if {![file exists $build/final.spef]} {
    fail "missing $build/final.spef"
}
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc_strict $sdc_views
set capacitance_ranges [input_capacitance_ranges]

set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model.tmp

# Clock insertion of the model
# write_timing_model stops the clock tree paths at the partitions' clk pins, so the model
# would leave out the partitions' own trees and the unit's registers behind the taps. Both
# values of each clock are set here to the earliest and the latest sink, counting a partition
# pin with the clock tree path of the partition's view, at the same conditions as the model
# (no derate, no port delay).
set tree_path_pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);}
set tree_path_slots {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+("\);)}

proc partition_insertion {lib_file} {
    set in [open $lib_file r]
    set text [read $in]
    close $in
    if {![regexp {pin\("clk"\) \{(.*?)\n    \}} $text -> clock_pin]} {
        fail "no clk pin in $lib_file"
    }
    set found {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] $::tree_path_pattern]
        if {![regexp $pattern $clock_pin -> rise fall]} {
            fail "no ${side}_clock_tree_path on clk in $lib_file"
        }
        dict set found $side rise $rise
        dict set found $side fall $fall
    }
    return $found
}

proc sink_latencies {clock_name internal} {
    global partition_cell
    set clock [sta::find_clock $clock_name]
    # The path iterators below read arrivals, which a slack search brings up to date.
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set instance [$pin instance]
        set is_partition [expr {[[$instance cell] name] eq $partition_cell}]
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark]} continue
                    if {$name ne $clock_name} continue
                    if {($mark eq "^") != ($transition eq "rise")} continue
                    set time [sta::time_sta_ui [expr {[$path arrival] - [$clock time $transition]}]]
                    if {$is_partition} {
                        set time [expr {$time + [dict get $internal $side $transition]}]
                    }
                    set key [list $side $transition]
                    if {![dict exists $found $key]} {
                        dict set found $key [list $time [get_full_name $pin]]
                    } elseif {($side eq "min" && $time < [lindex [dict get $found $key] 0])
                              || ($side eq "max" && $time > [lindex [dict get $found $key] 0])} {
                        dict set found $key [list $time [get_full_name $pin]]
                    }
                }
                $paths finish
            }
        }
    }
    foreach key {{min rise} {min fall} {max rise} {max fall}} {
        if {![dict exists $found $key]} {
            fail "no $key latency found for $clock_name"
        }
    }
    return $found
}

# Rewrites the scalar values of each clock tree path arc of a clock pin in the model text.
proc set_clock_tree_paths {text clock_name latencies} {
    set start [string first [format {pin("%s") %s} $clock_name "\x7b"] $text]
    if {$start < 0} {
        fail "no pin $clock_name in the model"
    }
    set end [string first "\n    \}" $text $start]
    set block [string range $text $start $end]
    foreach side {min max} {
        set pattern [string map [list SIDE $side] $::tree_path_slots]
        set rise [format %.5f [lindex [dict get $latencies [list $side rise]] 0]]
        set fall [format %.5f [lindex [dict get $latencies [list $side fall]] 0]]
        if {![regsub $pattern $block "\\1$rise\\2$fall\\3" block]} {
            fail "no ${side}_clock_tree_path on $clock_name in the model"
        }
    }
    return [string replace $text $start $end $block]
}

unset_timing_derate
set internal [partition_insertion [partition_lib $corner]]
set in [open $model.tmp r]
set text [read $in]
close $in
set report [open $views/${design}_${corner}_insertion.txt w]
puts $report [format "%-9s %-5s %-5s %10s  %s" clock side edge "ps" "sink"]
foreach clock_name {clk ring_clk} {
    set latencies [sink_latencies $clock_name $internal]
    set text [set_clock_tree_paths $text $clock_name $latencies]
    dict for {key value} $latencies {
        puts $report [format "%-9s %-5s %-5s %10.1f  %s" $clock_name {*}$key {*}$value]
    }
}
close $report

# Clock-to-output tables of the model
# write_timing_model scales each output's delay from the port driver's own table, taken with a
# lumped load, and gives the pin the capacitance of the unit's wire behind it, which put the
# unit's outputs 24 to 30 ps later than the extracted layout at SS. Each table point is set here
# to the arrival at the port with the point's load on the port, from the edge of the arc's
# clock, still without derates.
# OpenSTA times a load that is set after the SPEF as if it were not there, so the SPEF is read
# again after each load.
proc output_arrivals {load spef} {
    set_load $load [all_outputs]
    read_spef $spef
    sta::worst_slack_cmd max
    set found {}
    foreach port [all_outputs] {
        set pin [sta::get_port_pin $port]
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> clock_name]} continue
                set clock [sta::find_clock $clock_name]
                if {$clock eq "NULL"} continue
                set time [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]
                set key [list [get_full_name $port] $clock_name $transition]
                if {![dict exists $found $key] || $time > [dict get $found $key]} {
                    dict set found $key $time
                }
            }
            $paths finish
        }
    }
    return $found
}

# The first quantifier of a Tcl pattern sets the whole pattern's preference, so the pin name
# takes the shortest match and each block ends at its own pin's closing brace.
set output_pattern {(pin\("([^"]+?)"\) \{\n      direction : output;.*?\n    \})}
set table_pattern {(cell_(rise|fall)\(template_\d+\) \{\s*index_1\("([^"]+)"\);\s*values\(")([^"]+)(")}
set loads {}
foreach {whole block name} [regexp -all -inline $output_pattern $text] {
    foreach {all head edge index values tail} [regexp -all -inline $table_pattern $block] {
        foreach value [split $index ,] {
            lappend loads [string trim $value]
        }
    }
}
set loads [lsort -unique -real $loads]
if {![llength $loads]} {
    fail "no clock-to-output table in the model"
}
set arrivals {}
foreach load $loads {
    dict set arrivals $load [output_arrivals $load $build/final.spef]
}
set rewritten 0
set pieces {}
set position 0
foreach {range block_range name_range} [regexp -all -inline -indices $output_pattern $text] {
    lassign $range start end
    set block [string range $text $start $end]
    set name [string range $text {*}$name_range]
    if {![regexp {related_pin : "([^"]+)"} $block -> clock_name]} {
        lappend pieces [string range $text $position $end]
        set position [expr {$end + 1}]
        continue
    }
    set new_block ""
    set at 0
    foreach {all head edge index values tail} [regexp -all -inline -indices $table_pattern $block] {
        set edge_name [string range $block {*}$edge]
        set points {}
        foreach value [split [string range $block {*}$index] ,] {
            set key [list $name $clock_name $edge_name]
            set by_load [dict get $arrivals [lindex $loads [lsearch -real $loads [string trim $value]]]]
            if {![dict exists $by_load $key]} {
                fail "no $edge_name arrival at $name from $clock_name"
            }
            lappend points [format %.5f [dict get $by_load $key]]
        }
        append new_block [string range $block $at [expr {[lindex $values 0] - 1}]] [join $points ,]
        set at [expr {[lindex $values 1] + 1}]
        incr rewritten
    }
    append new_block [string range $block $at end]
    # The tables hold the unit's own wire up to the pin, so the pin adds no load of its own.
    if {![regsub {(direction : output;\n      capacitance : )[-0-9.]+;} $new_block {\10.0000;} new_block]} {
        fail "no capacitance on $name in the model"
    }
    lappend pieces [string range $text $position [expr {$start - 1}]] $new_block
    set position [expr {$end + 1}]
}
lappend pieces [string range $text $position end]
set text [join $pieces ""]
puts "clock-to-output tables set from the layout: $rewritten, at loads $loads fF"
set text [set_capacitance_ranges $text $capacitance_ranges]
puts "capacitance ranges on [dict size $capacitance_ranges] input pins"
set out [open $model.tmp w]
puts -nonewline $out $text
close $out
file rename -force $model.tmp $model
puts [exec cat $views/${design}_${corner}_insertion.txt]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
    file rename -force $views/$design.lef.tmp $views/$design.lef
}
