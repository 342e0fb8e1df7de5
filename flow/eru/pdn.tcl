# Power grid: VDD_AON for the unit's logic, VDD_RE to the partitions, VSS for both, bumps as M9 pins
source flow/eru/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/eru/unit.tcl

set build $::env(BUILD_DIR)
set reports $build/reports

load_unit_checkpoint $build/2_floorplan.odb $synth_corner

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

# Unit grid
# Rails and M5/M6 straps as in the platform's grid; M8 and M9 wide and dense, since they
# carry all three supplies from the bumps to the partitions.
define_pdn_grid -name unit -voltage_domains CORE
add_pdn_stripe -grid unit -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid unit -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set unit_nets [list $always_on_net $ground_net]
add_pdn_stripe -grid unit -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets $unit_nets
add_pdn_stripe -grid unit -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets $unit_nets
# Unit M8 lies in the spine alone. Left in the margins beside the outer partitions, it
# formed strips too narrow for M9 straps of its nets, which pdngen cannot repair (PDN-0179).
set south_top 0
set north_bottom [[ord::get_db_block] getDieArea]
set north_bottom [$north_bottom yMax]
foreach inst [partitions] {
    set box [$inst getBBox]
    if {[partition_index $inst] < 4} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
set spine_offset [expr {[um [expr {$south_top - [[[ord::get_db_block] getCoreArea] yMin]}]] + 1.0}]
set spine_pairs [expr {int(([um [expr {$north_bottom - $south_top}]] - 2.0 - 3.6) / 5.4) + 1}]
add_pdn_stripe -grid unit -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset $spine_offset \
    -number_of_straps $spine_pairs -nets $unit_nets
add_pdn_stripe -grid unit -layer M9 -width 1.6 -spacing 0.4 -pitch 8.0 -offset 4.04 \
    -nets [list $ground_net $switched_net $always_on_net]

add_pdn_connect -grid unit -layers {M1 M2}
add_pdn_connect -grid unit -layers {M2 M5}
add_pdn_connect -grid unit -layers {M5 M6}
# M5 meets M8 in stacks: unit M7 straps in the margins left channels that pdngen could not
# repair (PDN-0179). The stacks' V6 cuts keep the deck's pitch.
add_pdn_connect -grid unit -layers {M5 M8} -cut_pitch 0.078
# and its default V8 arrays fail the GDS wire check
add_pdn_connect -grid unit -layers {M8 M9} -cut_pitch 0.114

# Partition grid
# M8 straps over each partition carry VDD_RE and VSS to its M7 pins and take them from M9.
define_pdn_grid -macro -name partition -instances [lmap inst [partitions] { $inst getName }] \
    -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid partition -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 1.0 \
    -nets [list $switched_net $ground_net]
add_pdn_connect -grid partition -layers {M7 M8}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

pdngen

source flow/eru/bumps.tcl

# checks
foreach inst [partitions] {
    foreach pin [list $partition_power_pin $partition_ground_pin] net [list $switched_net $ground_net] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            fail "[$inst getName]/$pin is not on $net"
        }
    }
}
set off_supply 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_cell} continue
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set expected [expr {$type eq "POWER" ? $always_on_net : $ground_net}]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $expected} { incr off_supply }
    }
}
if {$off_supply} {
    fail "$off_supply supply pins of the unit's cells are not on $always_on_net or $ground_net"
}
foreach net [list $always_on_net $switched_net $ground_net] {
    if {[catch {check_power_grid -net $net -error_file $reports/3_pdn_$net.txt} message]} {
        fail "power grid of $net: $message"
    }
}

save_checkpoint $build/3_pdn.odb
