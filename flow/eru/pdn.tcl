# Power grid: VDD_AON for the unit's logic, VDD_RE to the partitions, VSS for both, bumps as M9 pins
source flow/eru/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/eru/unit.tcl

set build $::env(BUILD_DIR)
set reports $build/reports

load_unit_checkpoint $build/2_floorplan.odb $synth_corner
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# Supplies
# The partitions are the switched domain: their supply pin goes to VDD_RE, and every other
# cell of the unit is on VDD_AON. The first rule that matches a pin wins, so the
# partitions' rules come first.
add_global_connection -net $switched_net -inst_pattern {^u_partition_[0-7]$} \
    -pin_pattern ^$partition_power_pin\$ -power
add_global_connection -net $ground_net -inst_pattern {^u_partition_[0-7]$} \
    -pin_pattern ^$partition_ground_pin\$ -ground
add_global_connection -net $always_on_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $always_on_net -ground $ground_net -secondary_power $switched_net

# Spine and the unit's columns between the partitions
set columns {}
foreach inst [partitions] {
    set box [$inst getBBox]
    if {[partition_index $inst] < 4} {
        set north_bottom [um [$box yMin]]
        set north_top [um [$box yMax]]
    } else {
        set south_bottom [um [$box yMin]]
        set south_top [um [$box yMax]]
        lappend columns [um [$box xMin]] [um [$box xMax]]
    }
}
set columns [lsort -real $columns]
set gaps [list $core_left [lindex $columns 0]]
foreach {left right} [lrange $columns 1 end-1] {
    lappend gaps $left $right
}
lappend gaps [lindex $columns end] $core_right

# Unit grid
define_pdn_grid -name unit -voltage_domains CORE
add_pdn_stripe -grid unit -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid unit -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set unit_nets [list $always_on_net $ground_net]

# M5 straps as in the platform's grid. Each column of rows beside a partition needs a pair of
# its own, or its rails float, so a column that the regular pitch misses gets one at its centre.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
add_pdn_stripe -grid unit -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset -nets $unit_nets
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
foreach {left right} $gaps {
    set first [expr {$left - $core_left + ($left > $core_left ? $macro_halo : 0.0)}]
    set last [expr {$right - $core_left - ($right < $core_right ? $macro_halo : 0.0)}]
    set start [expr {$m5_offset + ceil(($first - $m5_offset) / $m5_pitch) * $m5_pitch}]
    if {$start + $m5_pair <= $last} continue
    set centre [expr {round((($first + $last - $m5_pair) / 2.0) / 0.054) * 0.054}]
    puts [format "M5 pair added at %.3f um for the rows from %.3f to %.3f um" [expr {$core_left + $centre}] $left $right]
    add_pdn_stripe -grid unit -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $centre \
        -number_of_straps 1 -nets $unit_nets
}

set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
add_pdn_stripe -grid unit -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset -nets $unit_nets

# M7 pairs of VDD_AON and VSS take M8 down to M6. Their pitch is a fifth of a partition column
# and one pair sits on each channel's centre line, where it runs the full height. The partitions
# cut the others into short pieces in the spine and the north and south margins. The east and
# west margins get a full-height pair each.
# M8 must reach M6 through these straps and never by a stack from M5, whose M6 pad is taller
# than M6's width limit and whose M7 pad does not enclose its V7 cut.
set m7_width 0.544
set m7_spacing 0.544
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set column_pitch [expr {[lindex $columns 2] - [lindex $columns 0]}]
set m7_pitch [expr {$column_pitch / 5.0}]
set channel_centre [expr {([lindex $columns 1] + [lindex $columns 2]) / 2.0}]
set first_pair [expr {$channel_centre - floor(($channel_centre - $core_left) / $m7_pitch) * $m7_pitch}]
set m7_offset [expr {round(($first_pair - $core_left - ($m7_width + $m7_spacing) / 2.0) / 0.004) * 0.004}]
set m7_pairs [expr {int(floor(([lindex $columns end] - $first_pair) / $m7_pitch)) + 1}]
add_pdn_stripe -grid unit -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
    -number_of_straps $m7_pairs -nets $unit_nets
set west_left $core_left
set west_right [expr {[lindex $columns 0] - $macro_halo}]
set offset [expr {round((($west_left + $west_right - $m7_pair) / 2.0 + $m7_width / 2.0 - $core_left) / 0.004) * 0.004}]
add_pdn_stripe -grid unit -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $offset \
    -number_of_straps 1 -nets $unit_nets
# The east margin beside the partitions draws VDD_AON along its M7 alone, from the spine and
# the north and south bands, and the output FIFO's registers spill into it. With one pair there
# VDD_AON dropped 1.819% at y = 221 um against 0.84% at the spine's east end, so that margin
# takes a second VDD_AON strap beside its pair.
set east_left [expr {[lindex $columns end] + $macro_halo}]
set east_right $core_right
set east_set [expr {3 * $m7_width + 2 * $m7_spacing}]
if {$east_set > $east_right - $east_left} {
    fail [format "the east margin's three M7 straps need %.3f um and have %.3f um" $east_set [expr {$east_right - $east_left}]]
}
set offset [expr {round((($east_left + $east_right - $east_set) / 2.0 + $m7_width / 2.0 - $core_left) / 0.004) * 0.004}]
add_pdn_stripe -grid unit -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $offset \
    -number_of_straps 1 -nets [list $always_on_net $ground_net $always_on_net]

# M8 runs across the die in five bands: VDD_RE and VSS over each partition row, which tie
# the four partitions of a row together, and VDD_AON and VSS in the spine and along the
# north and south margins, where the port buffers sit.
set m8_width 1.6
set m8_spacing 0.4
set m8_pitch 4.0
proc add_m8_pairs {nets first_centre top} {
    global m8_width m8_spacing m8_pitch core_bottom
    set pairs [expr {int(floor(($top - $first_centre - $m8_width / 2.0 - $m8_width - $m8_spacing) / $m8_pitch)) + 1}]
    if {$pairs < 1} {
        fail [format "no M8 pair fits from %.3f to %.3f um" $first_centre $top]
    }
    add_pdn_stripe -grid unit -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
        -offset [expr {$first_centre - $core_bottom}] -number_of_straps $pairs -nets $nets
}
set partition_nets [list $switched_net $ground_net]
add_m8_pairs $partition_nets [expr {$south_bottom + 1.0}] $south_top
add_m8_pairs $partition_nets [expr {$north_bottom + 1.0}] $north_top

set clearance 0.5
add_m8_pairs $unit_nets [expr {$south_top + $clearance + $m8_width / 2.0}] [expr {$north_bottom - $clearance}]
add_m8_pairs $unit_nets [expr {$core_bottom + $m8_width / 2.0 + 0.4}] $south_bottom
# pdngen wants the far strap's centre a strap width inside the core, so the north pair starts
# with its inner strap.
add_m8_pairs [lreverse $unit_nets] [expr {$core_top - 2 * $m8_width - $m8_spacing - 0.1}] $core_top

# Each 14 um of M9 holds three straps of VSS and three of VDD_RE, which feed the partitions,
# and one of VDD_AON, which only has to reach the margins and the channels from the spine.
add_pdn_stripe -grid unit -layer M9 -width 1.6 -spacing 0.4 -pitch 14.0 -offset 4.04 \
    -nets [list $ground_net $switched_net $ground_net $switched_net $ground_net $switched_net $always_on_net]

add_pdn_connect -grid unit -layers {M1 M2}
add_pdn_connect -grid unit -layers {M2 M5}
add_pdn_connect -grid unit -layers {M5 M6}
add_pdn_connect -grid unit -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid unit -layers {M7 M8}
# V8 arrays at the default pitch fail the GDS wire check
add_pdn_connect -grid unit -layers {M8 M9} -cut_pitch 0.114

# Partition grid
# The M8 bands over the rows reach each partition's M7 pins through this grid's vias alone.
define_pdn_grid -macro -name partition -instances [lmap inst [partitions] { $inst getName }] \
    -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

source flow/eru/bumps.tcl

# checks
check_unit_supplies
# check_power_grid writes its error file only when it fails, so an old one goes first.
foreach net [list $always_on_net $switched_net $ground_net] {
    file delete $reports/3_pdn_$net.txt
    if {[catch {check_power_grid -net $net -error_file $reports/3_pdn_$net.txt} message]} {
        fail "power grid of $net: $message"
    }
}

save_checkpoint $build/3_pdn.odb
