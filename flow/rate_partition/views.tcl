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

# clock tree path of the untreed partition
# Before the tree is built the clock nets are unbuffered, and
# write_timing_model gives their raw delay (about 2 ns at SS) as the clock tree path, while its
# arcs count from an ideal clock. The unit then sees every arc about 2 ns early, so the view
# carries a clock tree path of 0 to match its arcs until the routed partition replaces it.
set file [open $build/views/${design}_$corner.lib.tmp r]
set lines [split [read $file] \n]
close $file
set in_tree_path 0
set replaced 0
set out {}
foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
        set in_tree_path 1
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set in_tree_path 0
    }
    if {$in_tree_path && [regsub {values\("[-0-9.eE]+"\)} $line {values("0.00000")} line]} {
        incr replaced
    }
    lappend out $line
}
if {$replaced != 4} {
    fail "expected 4 clock tree path values in the $corner view, found $replaced"
}
set file [open $build/views/${design}_$corner.lib.tmp w]
puts -nonewline $file [join $out \n]
close $file
file rename -force $build/views/${design}_$corner.lib.tmp $build/views/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef.tmp
    file rename -force $build/views/$design.lef.tmp $build/views/$design.lef
}
