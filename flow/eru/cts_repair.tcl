# Setup and hold repair with the clock trees, at the slow and fast corners
source flow/eru/settings.tcl
source flow/common/platform.tcl
source flow/common/openroad.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/eru/unit.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

load_unit_checkpoint_corners $build/7_cts_tree.odb $repair_corners
set ::clock_tree_built 1
read_flow_sdc $sdc_func
set_unit_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
set_dont_use $dont_use
unset_dont_use [get_lib_cells [lmap cell $hold_cells { string cat */ $cell }]]
estimate_parasitics -placement
report_clock_tree clk $repair_corners $reports/7_cts_clock_tree.txt
report_corner_timing $repair_corners $reports/7_cts_before_repair

repair_design -slew_margin $slew_margin_percent

# setup
# Every sign-off mode holds scan_en constant, so the paths that start at it are timed in
# none, and with it free they were the worst by far (2.9 ns over 37 buffers) and took the
# whole repair. The first pass holds it low and leaves test_mode free for capture. The
# second holds both as in func and goes to the functional paths alone.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin_ps
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_corner_timing $repair_corners $reports/7_cts_func_before_repair
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin_ps
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
# A hold repair that runs out of buffers leaves its misses to the timing report.
repair_hold $hold_margin_ps $scan_hold_margin_ps
# The setup repair's rebuffering and the hold buffers load the scan enable tree again.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_percent
# No optimize_mirroring after legalization. It ranks the nets by their wire length and
# breaks ties in the order of a hash map keyed by the nets' memory addresses, which move with
# the lengths of the paths and settings that the session read before. Two runs of this stage
# on one database, from checkouts in folders of different name lengths, mirrored 15,675 and
# 15,676 instances, and every later stage of the unit differed.
detailed_placement
check_legal_placement

estimate_parasitics -placement
check_constraints $reports/7_cts_check_setup.txt
report_corner_timing $repair_corners $reports/7_cts_timing
report_check_types -max_slew -max_capacitance -violators > $reports/7_cts_electrical.txt
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_corner_timing $repair_corners $reports/7_cts_func_timing
unset_case_analysis [get_ports {scan_en test_mode}]
global_connect
check_unit_supplies
check_unit_chains

save_checkpoint $build/7_cts.odb
