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
global_route -congestion_iterations 30 -congestion_report_file $reports/8_congestion.rpt -verbose

# guides of the trunk and H-tree
# The incremental routes after repair rip up nets in crowded places. On the first run with
# the wide rule one of them moved the west half of the centre trunk net onto 213 um of M4 at
# the default width, outside the clock layers, and the west partition pins came 52 ps after
# the east ones (flat skew 117 ps at SS). So the wide-rule nets keep the guides of this first
# route, which the detailed router follows.
set block [ord::get_db_block]
set trunk_guides {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
        continue
    }
    dict set trunk_guides [$net getName] [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm]
    }]
}
if {![dict size $trunk_guides]} {
    fail "no net with the rule clock_trunk"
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
if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20} message]} {
    puts "hold repair stopped: $message"
}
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
        list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm]
    }]
    if {[lsort $now] eq [lsort $entries]} {
        continue
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach entry $entries {
        lassign $entry layer via_layer x_min y_min x_max y_max congested to_term
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
        $guide setIsConnectedToTerm $to_term
    }
    lappend restored $name
}
puts "wide-rule nets given their first guides again: [llength $restored] of [dict size $trunk_guides] ($restored)"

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
