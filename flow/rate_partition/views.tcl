# Abstract and timing view of the routed partition, one corner a session
source flow/rate_partition/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/common/capacitance_ranges.tcl

set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
if {$corner ni $view_corners} {
    fail "unknown view corner $corner"
}

# The routed views come from the final layout and its extracted parasitics. The placed views
# serve the unit's early sign-off in CI, before the partition has a clock tree or routes, so
# they take placement estimates and an ideal clock, and land in a folder of their own.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "routed"}]
set view_dir $build/views

# One corner a session, because with several loaded the fast view takes the slow corner's
# clock-to-output and hides hold misses at the unit.
if {$source eq "routed"} {
    load_checkpoint $build/final.odb $corner $vts
    if {![file exists $build/final.spef]} {
        fail "missing $build/final.spef"
    }
    read_spef $build/final.spef
} elseif {$source eq "placed"} {
    set view_dir $build/placed_views
    load_checkpoint $build/6_placed.odb $corner $vts
    set_parasitic_estimates
    estimate_parasitics -placement
} else {
    fail "unknown view source $source"
}
file mkdir $view_dir
set ::clock_tree_built 1
read_sdc_strict $sdc_views
if {$source eq "placed"} {
    unset_propagated_clock [all_clocks]
}
set capacitance_ranges [input_capacitance_ranges]

# clock edge at the pin
# The unit's H-tree column buffers deliver the clock to our pin with these transitions
# (third pass, extracted), and a sharper edge would put the internal clock about 7 ps early
# at SS, which makes the view's hold values kinder than the unit's flat timing.
set clock_transition_ps [dict get {SS 28 TT 23 FF 21} $corner]
set_input_transition $clock_transition_ps [get_ports clk]

# setup and hold against the input transition
# write_timing_model gives each check one value, for the input transition of its session, and
# a pin's transition moves every check by about a third of it (37 ps at 100 ps, at every pin
# and corner). So the model is written once for each transition below, and each check
# becomes a table over the constrained pin's transition, from which the unit looks up the
# transition that it really delivers.
set view_transitions_ps {0 25 50 100}
set models {}
foreach transition $view_transitions_ps {
    set_input_transition $transition [all_inputs -no_clocks]
    set file_name $view_dir/${design}_${corner}_$transition.lib.tmp
    write_timing_model -library_name ${design}_$corner -cell_name $design $file_name
    set file [open $file_name r]
    lappend models [split [read $file] \n]
    close $file
    file delete $file_name
}

# merged model, with max_transition on each data input
# The tables end at 100 ps, so every data input carries that as its max_transition, which the
# unit's repair and sign-off then keep.
set view_input_transition_ps [lindex $view_transitions_ps end]
set template view_input_transition
set axis [join $view_transitions_ps ", "]
set lines [lindex $models 0]
set output {}
set limited 0
set tables 0
set pin ""
set constraint 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    set others [lmap model [lrange $models 1 end] { lindex $model $index }]
    if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
        lappend output "${indent}lu_table_template($template) \{"
        lappend output "$indent  variable_1 : constrained_pin_transition;"
        lappend output "$indent  index_1(\"$axis\");"
        lappend output "$indent\}"
    }
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
        lappend output "$indent${edge}_constraint($template) \{"
        set constraint 1
        continue
    }
    if {$constraint} {
        set values {}
        foreach text [concat [list $line] $others] {
            if {![regexp {^(\s*)values\("([-0-9.eE]+)"\);$} $text -> indent value]} {
                fail "unexpected constraint line in the timing model: $text"
            }
            lappend values $value
        }
        lappend output "${indent}index_1(\"$axis\");"
        lappend output "${indent}values(\"[join $values ", "]\");"
        incr tables
        set constraint 0
        continue
    }
    foreach other $others {
        if {$other ne $line && ![string match {library (*} [string trim $line]]} {
            fail "the timing models of $corner differ outside their checks: $line"
        }
    }
    lappend output $line
    if {[regexp {^\s*direction : input;} $line] && $pin ne "" && $pin ni {clk VDD VSS}} {
        lappend output "      max_transition : $view_input_transition_ps;"
        incr limited
    }
}
if {!$limited || !$tables} {
    fail "no input pin or check found in the timing model"
}
set text [set_capacitance_ranges [join $output \n] $capacitance_ranges]
set file [open $view_dir/${design}_$corner.lib.tmp w]
puts -nonewline $file $text
close $file
puts "max_transition on $limited input pins, $tables checks as tables over $axis ps"
puts "capacitance ranges on [dict size $capacitance_ranges] input pins"

# the unit's view, with the hold margins by pin class
# constraints/views/rate_partition_hold_margins.tcl gives the margins and their reasons. Every
# hold check of an input pin takes its class's margin; a constrained pin of no class, or a class
# with no pin, stops the stage.
source constraints/views/rate_partition_hold_margins.tcl
if {![dict exists $view_hold_margins_ps $corner]} {
    fail "no hold margins for corner $corner"
}
set margins [dict get $view_hold_margins_ps $corner]
proc hold_margin_class {pin classes} {
    set found {}
    dict for {class patterns} $classes {
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                lappend found $class
                break
            }
        }
    }
    return $found
}
set margined {}
set pin ""
set timing_type ""
set raised 0
set used [dict create]
foreach line [split $text \n] {
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\) \{} $line]} {
        set timing_type ""
    }
    regexp {^\s*timing_type : ([a-z_]+);} $line -> timing_type
    if {$timing_type in {hold_rising hold_falling}
            && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]} {
        set class [hold_margin_class $pin $view_hold_margin_classes]
        if {[llength $class] != 1} {
            fail "hold check on $pin falls in [llength $class] margin classes: $class"
        }
        if {![dict exists $margins $class]} {
            fail "no hold margin for class $class at $corner"
        }
        set margin [dict get $margins $class]
        set raised_values {}
        foreach value [split $values ,] {
            set value [string trim $value]
            if {![string is double -strict $value]} {
                fail "hold value $value of $pin is no number"
            }
            lappend raised_values [format %.5f [expr {$value + $margin}]]
        }
        set line "${indent}values(\"[join $raised_values ", "]\");"
        dict incr used $class
        incr raised
    }
    lappend margined $line
}
foreach class [dict keys $view_hold_margin_classes] {
    if {![dict exists $used $class]} {
        fail "hold margin class $class has no hold check in the $corner view"
    }
}
set file [open $view_dir/${design}_margined_$corner.lib.tmp w]
puts -nonewline $file [join $margined \n]
close $file
puts "hold margins on $raised hold tables: [join [lmap {class count} $used { string cat $class " " $count " at " [dict get $margins $class] " ps" }] {, }]"
file rename -force $view_dir/${design}_$corner.lib.tmp $view_dir/${design}_$corner.lib
file rename -force $view_dir/${design}_margined_$corner.lib.tmp $view_dir/${design}_margined_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.tmp
    file rename -force $view_dir/$design.lef.tmp $view_dir/$design.lef
}

# clock latency from the clk pin to every register and register file clock pin
# The unit balances its own registers to the mean, which the timing view does not carry. A
# placed partition has no tree yet, so its views go without.
if {$corner eq "SS" && $source eq "routed"} {
    sta::worst_slack_cmd max
    set sinks [dict create]
    foreach pin [concat [all_registers -clock_pins] [get_pins -quiet {*/rclk */wclk}]] {
        dict set sinks [get_full_name $pin] $pin
    }
    set arrivals {}
    foreach pin [dict values $sinks] {
        set latest ""
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set time [[$paths next] arrival]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
        $paths finish
        if {$latest eq ""} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        lappend arrivals [sta::time_sta_ui $latest]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set file [open $view_dir/${design}_clock.txt w]
    puts $file "# clk pin to register and register file clock pins, rising, late, SS, extracted, ps"
    puts $file [format "sinks %d" [llength $arrivals]]
    puts $file [format "mean_ps %.1f" $mean]
    puts $file [format "min_ps %.1f" [tcl::mathfunc::min {*}$arrivals]]
    puts $file [format "max_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
    close $file
}
