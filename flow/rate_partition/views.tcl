# Abstract and timing view of the placed partition, one corner a session
source flow/rate_partition/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl

set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
if {$corner ni $view_corners} {
    fail "unknown view corner $corner"
}

load_checkpoint $build/6_placed.odb $corner $vts
read_sdc_strict $sdc_views
set_parasitic_estimates
estimate_parasitics -placement

# The clock is still ideal here, so the views are estimates until the partition is routed.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib.tmp
file rename -force $build/views/${design}_$corner.lib.tmp $build/views/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef.tmp
    file rename -force $build/views/$design.lef.tmp $build/views/$design.lef
}
