# Detailed route of the nets that the ECO touched, the routed layout's checks and the figures after
source flow/eru/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/common/scan.tcl
source flow/common/eco.tcl
source flow/eru/unit.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
set report [open $reports/9_eco.txt a]

load_unit_checkpoint_corners $build/9_eco_groute.odb $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer

# The clock nets keep their wires. The ECO touches no clock net, but the router's repair
# iterations rip up and reroute any net near a violation: on the fifth pass (commit 15dd17e)
# they rerouted the trunk and a tap net, whose new VIA67 sat 64 nm from a 96 nm trunk wire,
# where the technology LEF's spacing table asks 72 nm. The router's own check does not hold
# that table against a wire that carries a non-default rule, so it counted no violation. Each
# clock net that still has its wires is routed as FIXED, which the router does not rip up, and
# goes back to ROUTED after the route; a held net whose wire changed fails the stage.
proc eco_wire_print {net} {
    set wire [$net getWire]
    set print {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend print [$wire getOpcode $i] [$wire getData $i]
    }
    return $print
}
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        dict set held [$net getName] [eco_wire_print $net]
        $net setWireType FIXED
    }
}
proc eco_release_held {held} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name print} $held {
        set net [$block findNet $name]
        $net setWireType ROUTED
        if {[$net getWire] eq "NULL" || [eco_wire_print $net] ne $print} {
            lappend changed $name
        }
    }
    return $changed
}

# The router can stop with DRT-1231 on a pin of a net that keeps its wires. That net's wires are
# then removed too, and make runs this script again in a new session, since the router's memory
# from the stopped run is not given back.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/9_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    set pins [eco_pins_without_access $route_log]
    if {![llength $pins]} {
        fail "detailed route: $message"
    }
    set nets [eco_nets_of_pins $pins]
    puts $report "route stopped on [join $pins {, }] without access point: wires of [join $nets {, }] removed, route again"
    puts $report "  violations at 10% of the first iteration: [eco_route_first_tenth $route_log]"
    close $report
    eco_release_held $held
    eco_destroy_wires $nets
    save_checkpoint $build/9_eco_groute.odb
    exit 3
}
set changed [eco_release_held $held]
puts $report "clock nets held with their wires: [dict size $held], changed by the route: [llength $changed]"
if {[llength $changed]} {
    close $report
    fail "the route changed the wires of held clock nets: [join [lrange $changed 0 9] {, }]"
}
set violations [report_route_result $reports/9_eco_route.txt $reports/9_eco_drc.rpt]

global_connect
check_unit_supplies
check_unit_chains
save_checkpoint $build/9_eco.odb

puts $report "router violations at 10% of the first iteration: [eco_route_first_tenth $route_log]"
puts $report "router violations at the end of each iteration: [join [eco_route_iterations $route_log] {, }]"
puts $report "router violations left: $violations"
puts $report ""

# figures on the extraction of 9_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/9_eco.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build/9_eco.spef
}
set ::clock_tree_built 1
read_sdc_strict $sdc_func
eco_report_timing $report "after, on the extraction of 9_eco.odb" [eco_timing $repair_corners $setup_margin_ps $hold_margin_ps] [eco_electrical]
close $report
puts [exec cat $reports/9_eco.txt]
if {$violations} {
    fail "the ECO route left $violations violations"
}
