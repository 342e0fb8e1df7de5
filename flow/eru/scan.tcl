# Scan flop swap of the unit's own registers, ahead of placement
source flow/eru/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/common/scan.tcl
source flow/eru/unit.tcl

set build $::env(BUILD_DIR)

load_unit_checkpoint $build/3_pdn.odb $synth_corner

set swapped [scan_swap_flops scan_en]
puts "swapped $swapped flops for their scan twins"
set left 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} {
    fail "$left flops have no scan twin"
}

global_connect
check_unit_supplies
save_checkpoint $build/4_scan.odb
