# Timing-driven global placement, scan stitching and electrical repair
source flow/rate_partition/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/common/scan.tcl

set build $::env(BUILD_DIR)
set reports $build/reports

load_checkpoint $build/4_scan.odb $synth_corner $vts
read_flow_sdc $sdc_func
set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use
check_constraints $reports/5_global_place_check_setup.txt

# hold buffer room
# A partial blockage past each macro pin edge keeps the density low where the hold buffers
# of the macro inputs will go. It serves global placement only, because the legalizer
# treats every blockage as hard.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set room [expr {round($pin_edge_room * $dbu)}]
set blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x1 [expr {[$box xMin] - $halo - $room}]
        set x2 [expr {[$box xMin] - $halo}]
    } else {
        set x1 [expr {[$box xMax] + $halo}]
        set x2 [expr {[$box xMax] + $halo + $room}]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [expr {[$box yMax] + $halo}]]
    $blockage setMaxDensity $pin_edge_density
    lappend blockages $blockage
}

global_placement -timing_driven -routability_driven -density $place_density

foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
estimate_parasitics -placement
check_constraints $reports/5_global_place_check_setup.txt
report_timing_summary $reports/5_global_place_timing.txt

# scan chains by location
# They are stitched last, because the timer does not follow these odb edits in the same
# session (repair_design crashed on them); the next stage reads them afresh.
set scan_buffer BUFx2_ASAP7_75t_$vt_cell_tag([lindex $vts 0])
set scan_out_buffer BUFx4f_ASAP7_75t_$vt_cell_tag([lindex $vts 0])
set lengths [scan_stitch $scan_chains scan_in scan_out 5.0 $scan_buffer 1 $scan_out_buffer]
puts "scan chains stitched, lengths $lengths"
scan_trace $scan_chains scan_in scan_out

global_connect
check_supply_pins $power_net $ground_net
save_checkpoint $build/5_global_place.odb
