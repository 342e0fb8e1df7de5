# Procedures shared by the OpenROAD stages

set_thread_count $::env(FLOW_THREADS)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc load_physical {vts} {
    global tech_lef macro_lef
    read_lef $tech_lef
    foreach lef [cell_lefs $vts] {
        read_lef $lef
    }
    read_lef $macro_lef
}

# The cell libraries go first, so the session keeps their ps and fF units.
proc load_timing {corner vts} {
    global macro_lib platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [cell_libs $corner $vts] {
        read_liberty $lib
    }
    read_liberty $macro_lib
}

proc load_checkpoint {file corner vts} {
    if {![file exists $file]} {
        fail "missing checkpoint $file"
    }
    load_timing $corner $vts
    read_db $file
}

# Write to a scratch name first, so that a crash never leaves a checkpoint that looks complete.
proc save_checkpoint {file} {
    write_db $file.tmp
    file rename -force $file.tmp $file
}

# Any warning while the SDC is read (an unmatched get_ports, for one) fails the stage.
proc read_sdc_strict {file} {
    if {![file exists $file]} {
        fail "missing SDC $file"
    }
    utl::teeStringBegin
    set status [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$status} {
        fail "reading $file: $message"
    }
    set warnings [regexp -all -inline -line {^.*\[WARNING STA-[0-9]+\].*$} $log]
    if {[llength $warnings]} {
        fail "SDC $file gave [llength $warnings] warnings:\n[join $warnings \n]"
    }
}

proc set_parasitic_estimates {} {
    global setrc_tcl
    source $setrc_tcl
    # The platform's clock wire estimate is 51 ohm/um, but the tree will run on M5 at 19 ohm/um.
    set_wire_rc -clock -layer M5
}

# Unconstrained endpoints and other timing setup problems fail the stage.
proc check_constraints {report} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    set file [open $report w]
    puts $file $log
    close $file
    if {[string trim $log] ne ""} {
        fail "check_setup found problems, see $report"
    }
}

proc report_timing_summary {report} {
    set file [open $report w]
    puts $file [format "%-20s %12s" "figure" "value"]
    puts $file [format "%-20s %12.1f" "setup WNS (ps)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $file [format "%-20s %12.1f" "setup TNS (ps)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $file [format "%-20s %12.1f" "hold WNS (ps)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $file
    puts [exec cat $report]
}

# Every supply pin of every instance sits on a net of its own kind.
proc check_supply_pins {power ground} {
    set missing 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? $power : $ground}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                if {$missing < 20} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                }
                incr missing
            }
        }
    }
    if {$missing} {
        fail "$missing supply pins are not on their supply nets"
    }
}

proc check_power_nets {power ground report_dir} {
    foreach net [list $power $ground] {
        if {[catch {check_power_grid -net $net -error_file $report_dir/$net.grid_errors.txt} message]} {
            fail "power grid of $net: $message"
        }
    }
}
