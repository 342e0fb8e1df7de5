# Worst slack through each partition pin class, one side (view or flat) at one corner, read by sta
# with the COMPARE_* variables that run.sh sets

set copies 8
set rows {north {0 1 2 3} south {4 5 6 7}}

# Pin classes of rate_partition in the functional modes. test_mode and scan_en are held
# by case analysis and clk is the clock, so none of them is a class.
set classes {
    link           {link_valid[*] link_dest[*] link_length[*] link_qdepth[*]}
    cfg            {cfg_*}
    weight         {weight_valid weight_link[*] weight_dest[*] weight_value[*]}
    weight_credit  {weight_credit}
    interval_start {interval_start}
    rate           {rate_valid rate_dest[*] rate_value[*] rate_enable[*]}
    part_ready     {part_ready}
    drop           {drop_pulse[*]}
    scan_in        {scan_in[*]}
    scan_out       {scan_out[*]}
    rst_n          {rst_n}
}

set root [file normalize [file join [file dirname [info script]] .. ..]]
set steps {}
set step_start [clock milliseconds]

proc stop {message} {
    puts "FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc step_done {name} {
    set now [clock milliseconds]
    lappend ::steps [list $name [expr {($now - $::step_start) / 1000.0}]]
    set ::step_start $now
    puts "step $name done"
}

proc ps {seconds} {
    return [format %.2f [sta::time_sta_ui $seconds]]
}

# Runs a command with its output caught, prints it, and returns it.
proc caught {command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$status} {
        error $message
    }
    return $log
}

proc warnings_in {log {allowed {}}} {
    set found {}
    foreach line [split $log \n] {
        if {![regexp {^Warning (\d+):} $line -> id]} continue
        if {$id in $allowed} continue
        lappend found $line
    }
    return $found
}

# Clock latency of the rising edge at a pin, late (max) or early (min), in ps
proc latency_at {pin side} {
    set found ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
            if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                set found $time
            }
        }
        $paths finish
    }
    if {$found eq ""} {
        return "-"
    }
    return [format %.2f $found]
}

# Reference pin of every port delay, as the SDC left it: {port pin}
proc reference_pins {} {
    set file [file join $::env(TMPDIR) view_compare_[pid].sdc]
    write_sdc -no_timestamp $file
    set stream [open $file r]
    set text [read $stream]
    close $stream
    file delete $file
    set found [dict create]
    foreach line [split [string map {"\\\n" " "} $text] \n] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} continue
        if {![regexp -- {\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports]} {
            stop "write_sdc line not understood: $line"
        }
        foreach port $ports {
            dict set found $port $pin
        }
    }
    return $found
}

# The clock pin behind a startpoint: the pin itself at a register, the view's clk at an output
# of the partition view
proc launch_clock_pin {pin} {
    if {[sta::is_clock $pin]} {
        return $pin
    }
    set clocks [get_pins -quiet -of_objects [$pin instance] -filter "direction == input && is_clock"]
    if {[llength $clocks] != 1} {
        stop "no single clock pin launches [get_full_name $pin]"
    }
    return [lindex $clocks 0]
}

# The worst path of one check through a set of pins, as a list of fields
proc worst_through {pins side} {
    set worst ""
    foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

proc describe {path_end side} {
    global references
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set opposite [expr {$side eq "max" ? "min" : "max"}]

    # launch: the reference pin's latency for a port, else the start's clock pin
    set reference -
    if {[dict exists $references $start_name]} {
        set reference [dict get $references $start_name]
        set launch [latency_at [get_pins $reference] $side]
    } elseif {[get_ports -quiet $start_name] ne ""} {
        set launch 0.00
    } else {
        set launch [latency_at [launch_clock_pin $start] $side]
    }

    # capture: the reference pin's latency for a port, else the clock delay of the check
    if {[dict exists $references $end_name]} {
        set capture_reference [dict get $references $end_name]
        if {$reference eq "-"} {
            set reference $capture_reference
        }
        set capture [latency_at [get_pins $capture_reference] $opposite]
    } elseif {[$path_end target_clk] ne "NULL"} {
        set capture [ps [$path_end target_clk_delay]]
    } else {
        set capture -
    }
    return [list [ps [$path_end slack]] $start_name $end_name $reference $launch $capture]
}

proc main {} {
    global root copies rows classes references steps

    set side [setting COMPARE_SIDE]
    set corner [setting COMPARE_CORNER]
    set unit_netlist [setting COMPARE_UNIT_NETLIST]
    set unit_spef [setting COMPARE_UNIT_SPEF]
    set sdc [setting COMPARE_SDC]
    set report [setting COMPARE_REPORT]
    set paths_report [setting COMPARE_PATHS]
    if {$side ni {view flat}} {
        stop "COMPARE_SIDE is view or flat, not $side"
    }
    if {$corner ni {SS TT FF}} {
        stop "corner $corner is none of SS, TT, FF"
    }
    set inputs [list unit_netlist $unit_netlist unit_spef $unit_spef sdc $sdc]
    if {$side eq "view"} {
        lappend inputs partition_view [setting COMPARE_PARTITION_VIEW]
    } else {
        lappend inputs partition_netlist [setting COMPARE_PARTITION_NETLIST] partition_spef [setting COMPARE_PARTITION_SPEF]
    }
    foreach {item file} $inputs {
        if {![file exists $file]} {
            stop "missing file $file"
        }
    }

    # libraries
    uplevel #0 [list source [file join $root flow common platform.tcl]]
    global macro_lib macro_name
    suppress_msg 1212
    set libraries [concat [cell_libs $corner {LVT RVT SLVT}] $macro_lib]
    if {$side eq "view"} {
        lappend libraries [dict get $inputs partition_view]
    }
    foreach lib $libraries {
        read_liberty $lib
    }
    step_done libraries

    # netlists
    if {$side eq "flat"} {
        read_verilog [dict get $inputs partition_netlist]
    }
    read_verilog $unit_netlist
    set link_log [caught {link_design eru}]
    set link_warnings [warnings_in $link_log {198}]
    if {[llength $link_warnings]} {
        stop "link_design gave [llength $link_warnings] warnings, the first: [lindex $link_warnings 0]"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
        set inst [sta::find_instance u_partition_$copy]
        if {$inst eq "NULL"} {
            stop "no instance u_partition_$copy"
        }
        set expected [expr {$side eq "view" ? "leaf" : "netlist"}]
        set found [expr {[$inst is_leaf] ? "leaf" : "netlist"}]
        if {$found ne $expected} {
            stop "u_partition_$copy is linked as a $found instead of a $expected"
        }
        if {$side eq "view" && [[$inst liberty_cell] name] ne "rate_partition"} {
            stop "u_partition_$copy is not linked to the rate_partition view"
        }
    }
    step_done netlists

    # parasitics
    set spef_log [caught [list read_spef $unit_spef]]
    if {$side eq "flat"} {
        for {set copy 0} {$copy < $copies} {incr copy} {
            append spef_log [caught [list read_spef -path u_partition_$copy [dict get $inputs partition_spef]]]
        }
    }
    set spef_warnings [warnings_in $spef_log]
    if {[llength $spef_warnings]} {
        stop "read_spef gave [llength $spef_warnings] warnings, the first: [lindex $spef_warnings 0]"
    }
    step_done parasitics

    # constraints
    # Flat, the register files are instances with only a typical view and get the partition's
    # 10% derate, set before the SDC so that the port budgets see it. The view holds them already.
    if {$side eq "flat"} {
        set macro_cells [get_lib_cells */$macro_name]
        set_timing_derate -early 0.90 -cell_delay $macro_cells
        set_timing_derate -late 1.10 -cell_delay $macro_cells
        set_timing_derate -late 1.10 -cell_check $macro_cells
    }
    set ::clock_tree_built 1
    set sdc_log [caught [list read_sdc $sdc]]
    # 1010 only says that the asynchronous clk and ring_clk share no period.
    set sdc_warnings [warnings_in $sdc_log {1010}]
    if {[llength $sdc_warnings]} {
        stop "the SDC gave [llength $sdc_warnings] warnings, the first: [lindex $sdc_warnings 0]"
    }
    foreach clock [sta::all_clocks] {
        if {![$clock is_propagated]} {
            stop "clock [sta::get_name $clock] is ideal after the SDC"
        }
    }
    sta::worst_slack_cmd max
    set references [reference_pins]
    set reference_rows {}
    foreach pin [lsort -unique [dict values $references]] {
        set object [get_pins $pin]
        lappend reference_rows [list $pin [latency_at $object min] [latency_at $object max]]
    }
    if {![llength $reference_rows]} {
        stop "no port delay of the SDC has a reference pin"
    }
    set mean [format %.2f [mean_clock_arrival clk]]
    step_done constraints

    # worst path through every class, row and check
    set results {}
    set paths [open $paths_report.tmp w]
    dict for {class patterns} $classes {
        dict for {row indices} $rows {
            set pins {}
            foreach index $indices {
                foreach pattern $patterns {
                    set found [get_pins -quiet u_partition_$index/$pattern]
                    if {![llength $found]} {
                        stop "no pin u_partition_$index/$pattern"
                    }
                    lappend pins {*}$found
                }
            }
            foreach {side_name check} {max setup min hold} {
                set worst [worst_through $pins $side_name]
                if {$worst eq ""} {
                    lappend results [list $class $row $check [llength $pins] none - - - - -]
                    continue
                }
                lappend results [list $class $row $check [llength $pins] {*}[describe $worst $side_name]]
                puts $paths "== $class $row $check"
                puts $paths [caught [list report_checks -through $pins -path_delay $side_name \
                    -format full_clock_expanded -digits 2 -fields {capacitance slew}]]
            }
        }
        puts "class $class done"
    }
    close $paths
    file rename -force $paths_report.tmp $paths_report
    step_done paths

    # report
    set file [open $report.tmp w]
    puts $file "view_compare side $side corner $corner"
    puts $file ""
    puts $file "Inputs"
    foreach {item path} $inputs {
        puts $file "$item\t$path"
    }
    foreach lib $libraries {
        puts $file "liberty\t[file tail $lib]"
    }
    puts $file ""
    puts $file "Clock reference"
    puts $file "mean_clock_arrival\tclk\t$mean"
    foreach row $reference_rows {
        puts $file "reference\t[join $row \t]"
    }
    puts $file ""
    puts $file "Rows"
    puts $file [join {class row check pins slack startpoint endpoint reference launch capture} \t]
    foreach row $results {
        puts $file [join $row \t]
    }
    puts $file ""
    puts $file "Run"
    foreach entry $steps {
        puts $file "[lindex $entry 0]\t[format %.1f [lindex $entry 1]]"
    }
    puts $file ""
    puts $file "view_compare side=$side corner=$corner rows=[llength $results] done"
    close $file
    file rename -force $report.tmp $report
}

if {[catch {main} message]} {
    puts "FAIL: the session stopped: $message"
    exit 1
}
exit 0
