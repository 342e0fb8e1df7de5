# Port buffers, timing-driven global placement of the unit's own cells and scan stitching
source flow/eru/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/common/scan.tcl
source flow/eru/unit.tcl

set build $::env(BUILD_DIR)
set reports $build/reports

load_unit_checkpoint $build/4_scan.odb $synth_corner
read_flow_sdc $sdc_func
set_unit_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use

# one buffer at every switching port, in the margins
buffer_ports -buffer_cell BUFx2_ASAP7_75t_$vt_cell_tag([lindex $vts 0])

# No placement regions. The ports pull the ring node west and the cell builder east unaided,
# and regions at the ends of the spine, filled past the target density, kept global placement
# from converging and left the legalizer thousands of overlaps.

# The placer weighs nets by the functional paths. With the test controls free, the scan enable
# paths, which no sign-off mode times, were the worst and drew the placement to them.
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
check_constraints $reports/5_global_place_check_setup.txt
report_timing_summary $reports/5_global_place_timing.txt

# Scan chains by location, one clock domain each, as loops from the west end
# They are stitched last, because the timer does not follow these odb edits in the same
# session; the next stage reads them afresh.
set domain_flops [dict create clk {} ring_clk {}]
foreach inst [scan_flops] {
    dict lappend domain_flops [flop_clock_port $inst] $inst
}
if {[dict size $domain_flops] != 2} {
    fail "scan flops on clocks other than clk and ring_clk: [dict keys $domain_flops]"
}
set buffer_cell BUFx2_ASAP7_75t_$vt_cell_tag([lindex $vts 0])
set core_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend core_chains [expr {$core_first_chain + $chain}]
}
set lengths [stitch_unit_chains [dict get $domain_flops clk] $core_chains 5.0 $buffer_cell $synchronizer_first_stage \
    $chain_end_pattern]
lappend lengths {*}[stitch_unit_chains [dict get $domain_flops ring_clk] [list $ring_chain] 5.0 $buffer_cell \
    $synchronizer_first_stage $chain_end_pattern]
puts "scan chains $core_first_chain to $ring_chain stitched, lengths $lengths"
check_unit_chains

global_connect
check_unit_supplies
save_checkpoint $build/5_global_place.odb
