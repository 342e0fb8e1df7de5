# Settings of the rate_partition flow, read by every stage and by the floorplan check

set design rate_partition
set level partition

# synthesis
# The first Vt gives the flops, tie cells and clock buffers.
set vts {LVT RVT SLVT}
set synth_corner SS
set synth_delay_target_ps 1100
set slvt_share_max 0.28
set flop_cell DFFHQNx1
# DFFHQx4 has no scan twin, and the others are kept out for area or scan reasons.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL*}

# sizing
set util_target 0.53
# The placed database is judged by a forecast, the final layout by its measured figure.
set util_margin 0.04
set final_util_margin 0.01
# Growth measured on the second full pass: 4,681 um2 of cells in the scan netlist, 4,813 um2
# placed and 5,048 um2 routed, so 7.8% from scan netlist to layout and 4.9% after placement.
set growth_after_scan 0.08
set growth_after_place 0.05

# outline
# The core stands off the die so that the edge rails and their vias lie inside it.
set core_margin 0.54
set macro_halo 2.0
set macro_stack 3
set band_min 8.0
set channel 10.0
set unit_margin 5.0
set spine_min 15.0
set spine_max 30.0
# the unit's die area goal, which the partition's width bounds through 4W + 3c + 2e
set unit_die_area_max 161500.0

# macro columns from west to east: the slice they serve, orientation and pin edge side
# orientations as odb names them: MY is the LEF's FN
set macro_columns {
    {0 MY east}
    {1 R0 west}
    {2 MY east}
    {3 R0 west}
}
set macro_roles {u_meter_a u_meter_b u_demand}
# hold buffer room beside each pin edge, as a partial blockage past the halo
set pin_edge_room 4.0
set pin_edge_density 40

# pins
set pin_layer_hor M4
set pin_layer_ver M5
set link_pins {link_valid link_dest link_length link_qdepth}
set middle_pins {clk rst_n}

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set max_clock_layer M6
set routing_adjustment 0.25
set route_iterations 64
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# power grid
set power_net VDD
set ground_net VSS
set supply_pin_layer M7
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.55
set scan_chains 4

# clock tree
# BUFx12 leaves and a BUFx16f root, all in the flops' LVT. Clusters of 30 flops keep
# the clock pin slew well under the 60 ps that sign-off allows at the typical corner.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 50
# the second level of the register tree, the macro columns' branches included, takes the
# stronger buffer
set clock_branch_buffer BUFx16f_ASAP7_75t_L
# The wrapper's ICGx1 took 145 ps into a register file's 25 fF clock pin at SS, with 250 ps of
# slew, so the register files' gates become ICGx4 in the flops' LVT (50 ps, 53 ps of slew at
# SS, 37 ps at TT, where the clock pins are held to 60 ps).
set macro_gate_cell ICGx4_ASAP7_75t_L
# The tree stage puts each gate on its pin, and the legalizer moves it out of the 2 um halo.
set macro_gate_distance_um 8.0
set macro_gate_pair_um 5.0

# repair
# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone, so hold is
# repaired with 15 ps to spare.
set repair_corners {SS FF}
set setup_margin_ps 5
# The kit's hold buffers fall under the *xp* exclusion above; timing repair takes them back,
# since a BUFx2 gives only about 10 ps at the fast corner.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin_ps 15

# timing
set sdc_func constraints/rate_partition/func.sdc
set sdc_views constraints/rate_partition/views.sdc
set view_corners {SS TT FF}
