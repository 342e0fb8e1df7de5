# Global route, repair on its parasitics at the slow and fast corners, congestion report
source flow/rate_partition/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/common/scan.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

load_checkpoint_corners $build/7_cts.odb $repair_corners $vts
set ::clock_tree_built 1
read_flow_sdc $sdc_func
set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $dont_use
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $repair_corners $reports/8_global_route_before_repair

# Routed wire came out up to 10% slower than the global route's estimate on the scan enable's
# long branches, so slew is repaired with 20% to spare. It is repaired again after timing
# repair, whose resizing and rebuffering had left one of those branches over the limit.
set slew_margin 20
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 20
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair_timing.rpt
check_legal_placement

estimate_parasitics -global_routing
check_constraints $reports/8_global_route_check_setup.txt
report_check_types -max_slew -max_capacitance -violators > $reports/8_global_route_electrical.txt
report_corner_timing $repair_corners $reports/8_global_route_timing
scan_trace $scan_chains scan_in scan_out
global_connect
check_supply_pins $power_net $ground_net

save_checkpoint $build/8_global_route.odb
