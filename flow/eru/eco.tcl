# Repair on the extracted parasitics of the routed unit, with only the new cells placed, and
# global route of the nets that repair touched
source flow/eru/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/common/scan.tcl
source flow/common/eco.tcl
source flow/eru/unit.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set report [open $reports/9_eco.txt w]

load_unit_checkpoint_corners $build/9_route.odb $repair_corners
if {![grt::have_routes]} {
    fail "the checkpoint holds no global routes"
}
if {![file exists $build/9_route.spef]} {
    fail "missing $build/9_route.spef"
}
foreach corner $repair_corners {
    read_spef -corner $corner $build/9_route.spef
}
set ::clock_tree_built 1
read_sdc_strict $sdc_func
set_unit_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]

# findings on the routed parasitics
# An endpoint within the flow's margins counts as a miss. On the extraction of commit 6eb8ebd
# the flow read +1.45 ps from cell_ready to u_cell_fifo.cell_data[78] at SS and sign-off -1.56
# ps, because sign-off's timing put the port budget's reference clock pin 3 ps later (another
# register: 509.1 ps against 506.1 ps in the flow), and the stage had passed the layout through
# untouched.
set before [eco_timing $repair_corners $setup_margin_ps $hold_margin_ps $scan_hold_margin_ps]
set before_electrical [eco_electrical]
eco_report_timing $report "before, on the extraction of 9_route.odb" $before $before_electrical
set fillers [eco_filler_count]
puts $report "fill cells in 9_route.odb: $fillers"
if {![eco_misses $before] && ![lindex $before_electrical 0]} {
    puts $report "nothing to fix: 9_eco.odb is a copy of 9_route.odb"
    close $report
    # file copy keeps the source's date, which would leave the copy older than its stamp and make
    # would run the stage again, so the copy is dated now.
    file copy -force $build/9_route.odb $build/9_eco.odb.tmp
    file mtime $build/9_eco.odb.tmp [clock seconds]
    file rename -force $build/9_eco.odb.tmp $build/9_eco.odb
    puts [exec cat $reports/9_eco.txt]
    exit
}

# repair with every existing cell locked
set guides_before [eco_net_guides]
set pins_before [eco_net_pins]
set cells_before [eco_cell_masters]
if {$fillers} {
    remove_fillers
}
set locked [eco_lock_cells]
global_route -start_incremental
set slew_buffers [eco_buffer_violators $before_electrical BUFx4_ASAP7_75t_$vt_cell_tag([lindex $vts 0])]

# Hold is repaired with the test controls free, as at global route, so that the shift paths
# get their repair too. Everything else is judged in the functional mode of the SDC.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_hold $hold_margin_ps $scan_hold_margin_ps
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup, if the hold buffers cost it
set setup_misses 0
dict for {corner values} [eco_timing $repair_corners $setup_margin_ps $hold_margin_ps $scan_hold_margin_ps] {
    incr setup_misses [dict get $values setup_misses]
}
if {$setup_misses} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -setup_margin $setup_margin_ps
}

# legal places for the new cells
set resized [eco_release_resized $locked $cells_before]
detailed_placement
eco_unlock_cells $locked
check_legal_placement

# incremental route of the touched nets
set touched [eco_touched_nets $pins_before]
set destroyed [eco_destroy_wires $touched]
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt
lassign [eco_changed_guides $guides_before] guides_changed guides_after

# what repair did
puts $report "slew buffers: $slew_buffers, setup repair: [expr {$setup_misses ? "run" : "not needed"}], existing cells resized: $resized"
puts $report "new cells:"
dict for {master count} [eco_new_cells $cells_before] {
    puts $report [format "  %-28s %6d" $master $count]
}
set existing [llength [lmap name $touched { if {[dict exists $pins_before $name]} { set name } else continue }]]
puts $report "touched nets: [llength $touched] ($existing existing, the others new), wires removed here: $destroyed"
puts $report "route guides: [eco_guide_count $guides_before] before, $guides_after after, $guides_changed nets with new guides"
puts $report ""
close $report

save_checkpoint $build/9_eco_groute.odb
