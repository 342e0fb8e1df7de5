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
# clock net that still has its wires is routed as FIXED and goes back to ROUTED after the route.
# The router writes the held nets of the tree builder's rules again with a rule on every path,
# so the wires are compared by geometry, not by their encoding. On the release run of commit
# 8d9d250 the router kept the 281 clock nets without a rule and the seven trunk nets, and
# rerouted 11 of the 12 nets of the tree builder's rules, whose width is the default: those
# nets lose their rule for the route and get it back after. A held net whose geometry changed
# is listed in the report; sign-off's routing check judges the result.

# A wire's geometry as a sorted list of segments and vias: each path segment with its layer,
# its width (the rule's where the path carries one, else the layer's) and its end points and
# extensions; each via with its name and place; and the number of patch rectangles on each
# layer, since a patch is stored as offsets from whichever point the encoding puts before it
# and the decoder gives those offsets to Tcl only through output arguments. The encoding's
# order and a rule that repeats the width already in force do not show.
proc eco_wire_geometry {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set shapes {}
    set last {}
    set width 0
    set rects {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
                  || $op == $::odb::dbWireDecoder_SHORT} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set last {}
        } elseif {$op == $::odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
            set name [[$decoder getLayer] getName]
            if {[llength $last] && [lindex $last 0] eq $name} {
                set ends [lsort [list [lrange $last 1 end] $point]]
                lappend shapes [list segment $name $width {*}$ends]
            }
            set last [list $name {*}$point]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lappend shapes [list via [$via getName] {*}[lrange $last 1 2]]
            set last [list [[$decoder getLayer] getName] {*}[lrange $last 1 2]]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            dict incr rects [[$decoder getLayer] getName]
        }
    }
    dict for {name count} $rects {
        lappend shapes [list rects $name $count]
    }
    return [lsort -unique $shapes]
}

set block [ord::get_db_block]
set held {}
set lifted {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        dict set held [$net getName] [eco_wire_geometry $net]
        $net setWireType FIXED
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
            dict set lifted [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }
}
proc eco_release_held {held lifted} {
    set block [ord::get_db_block]
    dict for {name rule} $lifted {
        [$block findNet $name] setNonDefaultRule $rule
    }
    set changed {}
    dict for {name print} $held {
        set net [$block findNet $name]
        $net setWireType ROUTED
        if {[$net getWire] eq "NULL" || [eco_wire_geometry $net] ne $print} {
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
    eco_release_held $held $lifted
    eco_destroy_wires $nets
    save_checkpoint $build/9_eco_groute.odb
    exit 3
}
set changed [eco_release_held $held $lifted]
puts $report "clock nets held with their wires: [dict size $held] ([dict size $lifted] without their rule for the route), changed by the route: [llength $changed]"
foreach name $changed {
    puts $report "  rerouted: $name"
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
eco_report_timing $report "after, on the extraction of 9_eco.odb" [eco_timing $repair_corners $setup_margin_ps $hold_margin_ps $scan_hold_margin_ps] [eco_electrical]
close $report
puts [exec cat $reports/9_eco.txt]
if {$violations} {
    fail "the ECO route left $violations violations"
}
