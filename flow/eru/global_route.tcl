# Global route, repair on its parasitics at the slow and fast corners, congestion report
source flow/eru/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/eru/unit.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

load_unit_checkpoint_corners $build/7_cts.odb $repair_corners
set ::clock_tree_built 1
read_flow_sdc $sdc_func
set_unit_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $dont_use
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]

pin_access
# A first route lays out the gcell grid, on which the designed guides below are drawn.
global_route -congestion_iterations 30 -verbose

# designed guides of the trunk and H-tree
# The wide-rule nets get the plan's own guides in place of the router's (designed_trunk_guides),
# and keep them through the incremental routes below. On the first run with the wide rule an
# incremental route moved the west half of the centre trunk net onto 213 um of M4 at the
# default width, and the west partition pins came 52 ps after the east ones. A clean rebuild
# on another machine, whose router had chosen other rows for three of the nets, put the west
# columns 22 ps later than the release record.
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
if {![llength $trunk_nets]} {
    fail "no net with the rule clock_trunk"
}
# The trunk's nets take their rows first, in their order from the port, then the H-tree's.
set trunk_nets [lsort -dictionary $trunk_nets]
set trunk_nets [concat [lsearch -all -inline -not $trunk_nets clk_h_*] [lsearch -all -inline $trunk_nets clk_h_*]]
set trunk_guides [designed_trunk_guides $trunk_nets]
set file [open $reports/8_trunk_plan.txt w]
puts $file "# designed wire of each trunk and H-tree net, um by layer (gcell extents)"
dict for {name layers} [trunk_plan_lengths $trunk_guides] {
    puts $file [concat $name [join [lmap {layer length} $layers { format "%s %.1f" $layer [um $length] }]]]
}
close $file
puts [exec cat $reports/8_trunk_plan.txt]

# designed runs kept from other nets
# The trunk's wide rule needs a free track on either side of its own. In the trial of the
# two-rows-taller partition, signal wires on the neighbouring M6 tracks pushed clk_trunk_2_net
# down to M4 and M5 twice within 10 um (8.2 um of lower metal for 2 pins). Each run's gcells
# on its layer are therefore blocked while the other nets are routed, here and in the repair
# routes below, and the blockages are removed before the checkpoint, so that the detailed
# router finds those gcells in no guide but the run's own. A region adjustment of 1.0 on the
# same boxes left the router's resources unchanged.
set tech [ord::get_db_tech]
set run_blockages {}
dict for {name entries} $trunk_guides {
    foreach entry $entries {
        lassign $entry layer via_layer x_min y_min x_max y_max
        if {$layer ne $via_layer || $layer ni {M6 M7}} continue
        lappend run_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x_min $y_min $x_max $y_max]
    }
}
puts "designed runs blocked for other nets: [llength $run_blockages]"

# The timing-driven pass of this second route reads the first route's wires while they are
# replaced, and EST-0026 then names every pin that they do not reach yet.
suppress_message EST 26
global_route -congestion_iterations 30 -congestion_report_file $reports/8_congestion.rpt -verbose
unsuppress_message EST 26
dict for {name entries} $trunk_guides {
    set_net_guides [$block findNet $name] $entries
}

estimate_parasitics -global_routing
report_corner_timing $repair_corners $reports/8_global_route_before_repair
report_check_types -max_slew -max_capacitance -violators > $reports/8_global_route_electrical_before_repair.txt

repair_design -slew_margin $slew_margin_percent -max_wire_length $max_wire_length_um
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair_design.rpt

# setup with scan_en held low, then with both test controls held as in func
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin_ps
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -global_routing
report_corner_timing $repair_corners $reports/8_global_route_func_before_repair
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin_ps
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -global_routing
# A hold repair that runs out of buffers leaves its misses to the timing report.
repair_hold $hold_margin_ps $scan_hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair_timing.rpt

# Slew and capacitance once more on the final routes. The setup repair's rebuffering, the
# hold buffers and the rerouted nets left 92 slew misses (a scan enable branch at 419 ps)
# behind the first repair.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin_percent -max_wire_length $max_wire_length_um
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_final_repair.rpt
check_legal_placement

set restored {}
dict for {name entries} $trunk_guides {
    set net [$block findNet $name]
    set now [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isConnectedToTerm]
    }]
    if {[lsort $now] eq [lsort $entries]} {
        continue
    }
    set_net_guides $net $entries
    lappend restored $name
}
puts "wide-rule nets given their designed guides again: [llength $restored] of [dict size $trunk_guides] ($restored)"
foreach blockage $run_blockages {
    odb::dbObstruction_destroy $blockage
}

estimate_parasitics -global_routing
check_constraints $reports/8_global_route_check_setup.txt
report_corner_timing $repair_corners $reports/8_global_route_timing
report_check_types -max_slew -max_capacitance -violators > $reports/8_global_route_electrical.txt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_corner_timing $repair_corners $reports/8_global_route_func_timing
unset_case_analysis [get_ports {scan_en test_mode}]
report_clock_tree clk $repair_corners $reports/8_global_route_clock_tree.txt
global_connect
check_unit_supplies
check_unit_chains

save_checkpoint $build/8_global_route.odb
