# Input pin capacitance of a level's timing model as a range
#
# write_timing_model gives each input pin one capacitance, the net's total at the late end: the
# wire and the largest input capacitance of each cell behind the pin. The cells' Liberty gives
# each input a range (HB4xp67 at SS: 0.39 to 0.68 fF), and a path timed for hold uses its low
# end, so a level that reads the model drove the pin with up to 0.3 fF more load on hold paths
# than flat timing does, which made the data 3.7 ps later there and the model's hold kinder
# (the hand-off check of release 1.0 at link_dest[141]). Each input pin gets
# rise_capacitance_range and fall_capacitance_range here, from the net's total at the early
# and the late end in the session that wrote the model.

# Early and late total capacitance of each input port's net, in fF: a dict from port name to
# {early late}. Every input port must have a net.
proc input_capacitance_ranges {} {
    set block [ord::get_db_block]
    set scene [sta::cmd_scene]
    set ranges [dict create]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        set term [$block findBTerm $name]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            fail "input $name has no net in the database"
        }
        set net [sta::find_net [[$term getNet] getName]]
        if {$net eq "NULL"} {
            fail "the net of input $name is unknown to the timer"
        }
        set early [sta::capacitance_sta_ui [$net capacitance $scene min]]
        set late [sta::capacitance_sta_ui [$net capacitance $scene max]]
        dict set ranges $name [list $early $late]
    }
    return $ranges
}

# The model's text with a capacitance range on each input pin of the dict. The model must be in
# fF, each pin of the dict must appear once with one capacitance, whose value must be the
# dict's late value to the model's precision, and the early value must not exceed it.
proc set_capacitance_ranges {text ranges} {
    if {![regexp {capacitive_load_unit \(1,fF\);} $text]} {
        fail "the timing model's capacitance unit is not 1 fF"
    }
    # The pin name's quantifier is greedy, as the first quantifier sets the whole pattern's.
    set pattern {(pin\("([^"]+)"\) \{\n(\s*)direction : input;\n(?:\s*(?:max_transition : [-0-9.]+|clock : true);\n)*\s*capacitance : )([-0-9.]+);}
    set pieces {}
    set position 0
    set done {}
    foreach {whole head name indent value} [regexp -all -inline -indices $pattern $text] {
        set pin [string range $text {*}$name]
        if {![dict exists $ranges $pin]} {
            continue
        }
        if {$pin in $done} {
            fail "input pin $pin appears twice in the timing model"
        }
        lassign [dict get $ranges $pin] early late
        set written [string range $text {*}$value]
        # A placed view's unbuffered clock net came 0.012 fF off the session's value at 1.58 pF
        # and 0.013 fF at 1.02 pF (with the register files' 24 gates), so a pin is held to
        # 0.05 fF, a tenth of the smallest hold buffer's input, or ten parts in a million.
        if {abs($written - $late) > max(0.05, 1e-5 * $late)} {
            fail "input pin $pin has capacitance $written in the model against $late fF late in the session"
        }
        if {$early > $late} {
            fail "input pin $pin has an early capacitance $early above its late $late fF"
        }
        set space [string range $text {*}$indent]
        lappend pieces [string range $text $position [lindex $whole 1]]
        foreach edge {rise fall} {
            lappend pieces "\n$space${edge}_capacitance : [format %.4f $late];"
            lappend pieces "\n$space${edge}_capacitance_range ([format %.4f $early], [format %.4f $late]);"
        }
        set position [expr {[lindex $whole 1] + 1}]
        lappend done $pin
    }
    lappend pieces [string range $text $position end]
    set missing [lmap pin [dict keys $ranges] { expr {$pin in $done ? [continue] : $pin} }]
    if {[llength $missing]} {
        fail "[llength $missing] input pins without a capacitance in the timing model, first [lindex $missing 0]"
    }
    return [join $pieces ""]
}
