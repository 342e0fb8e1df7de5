# Port buffers, placement guidance and timing-driven global placement of the unit's own cells
source flow/eru/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/eru/unit.tcl

set build $::env(BUILD_DIR)
set reports $build/reports

load_unit_checkpoint $build/4_scan.odb $synth_corner
read_sdc_strict $sdc_func
set_unit_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use

# one buffer at every switching port, in the margins
buffer_ports -buffer_cell BUFx2_ASAP7_75t_$vt_cell_tag([lindex $vts 0])

# Placement guidance
# Only the ends of the spine get regions: the ring node, register file and power sequencer
# at the west end, the cell builder and output FIFO at the east end. The rest (clamps,
# banks, timer, rate bus) follows its partition pins without help.
set block [ord::get_db_block]
set core [$block getCoreArea]
set south_top 0
set north_bottom [$core yMax]
foreach inst [partitions] {
    set box [$inst getBBox]
    if {[partition_index $inst] < 4} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
set end_length [dbu 60.0]
set guides [list \
    west [list [$core xMin] $south_top [expr {[$core xMin] + $end_length}] $north_bottom] \
        {u_ring_node.* u_register_file.* u_power_sequencer.* u_core_reset.*} \
    east [list [expr {[$core xMax] - $end_length}] $south_top [$core xMax] $north_bottom] \
        {u_cell_builder.* u_cell_fifo.*}]
foreach {name box patterns} $guides {
    set region [odb::dbRegion_create $block spine_$name]
    odb::dbBox_create $region {*}$box
    $region setRegionType SUGGESTED
    set group [odb::dbGroup_create $region spine_$name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "region spine_$name: $members cells"
    if {!$members} {
        fail "no cell matches the $name end of the spine"
    }
}

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
check_constraints $reports/5_global_place_check_setup.txt
report_timing_summary $reports/5_global_place_timing.txt

global_connect
save_checkpoint $build/5_global_place.odb
