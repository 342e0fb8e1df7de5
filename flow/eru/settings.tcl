# Settings of the eru flow, read by every stage

set design eru
set level unit
set partition_cell rate_partition
# RTL parameters of the partition, left at their defaults, which the hardened views do not carry
set partition_parameters {K}

# synthesis
# The first Vt gives the flops, tie cells and port buffers.
set vts {LVT RVT SLVT}
set synth_corner SS
set synth_delay_target_ps 1100
set slvt_share_max 0.28
set planned_cells 17000
# DFFHQx4 has no scan twin, and the others are kept out for area or scan reasons.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL*}
# each partition's clamps stay a module of their own through mapping
set clamp_module isolation_clamp

# outline
set channel 10.0
set margin 5.0
set spine_min 15.0
set spine_max 30.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0

# pins
set pin_layer_hor M4
set pin_layer_ver M5
set pin_length 0.24
set edge_pin_pitch 0.192

# routing
set min_routing_layer M2
set max_routing_layer M7
# The clock nets above the leaves (the trunk, the H-tree and the upper levels of the unit's
# register trees) route on M6 and M7, whose 12 ohm/um are two thirds of M4 and M5's.
set min_clock_layer M6
set max_clock_layer M7
set routing_adjustment 0.25
set route_iterations 64
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# power grid
set always_on_net VDD_AON
set switched_net VDD_RE
set ground_net VSS
set partition_power_pin VDD
set partition_ground_pin VSS
set bump_pitch 50.0
set bump_size 16.0

# placement
set place_density 0.45
# chains 0 to 31 are the partitions', 32 to 35 the unit's clk chains and 36 its ring chain
set scan_chains 4
set core_first_chain 32
set ring_chain 36
# a synchronizer's first stage may lie inside a chain, never at its end
set synchronizer_first_stage {*.stage1$*}
# A chain's last flop drives scan_out in every mode, so it must be one that reset sets
# (Yosys names those $_SDFF*). A chain that ended on a ring address register, which no reset
# clears, left scan_out[33] unknown in the clamp simulation.
set chain_end_pattern {*$_SDFF*}

# clock trees
# The trunk runs in the west margin, 1.5 um from the die edge, with a BUFx24 every 150 um.
# Trunk and H-tree take SLVT, because 650 um of them must fit in the insertion budget
# beside the partitions' own latency. At 100 um steps on M4 and M5 the second pass spent
# 33 ps in each of nine buffers and 5 to 36 ps in each wire, 392 ps to the partition pins.
# The wires take three times the width and twice the spacing on M6 and M7. The deck forbids
# an even multiple of the minimum width across a wire's end (M6.W.3, M7.W.3), which twice
# the width broke at 20 short jogs on the third pass.
set trunk_margin_x 1.5
set trunk_step 150.0
set trunk_rule {M6:M7 *3}
set trunk_spacing {M6:M7 *2}
set trunk_buffer BUFx24_ASAP7_75t_SL
set htree_buffer BUFx24_ASAP7_75t_SL
# The unit's registers are clocked with the partitions' own: each tap puts the registers of
# its column as far behind the column's partition pins as the partition's view session
# measured for its registers and register files on average (rate_partition_clock.txt).
# cts.tcl reaches it with BUFx4 delay stages ahead of each tap.
set tap_buffer BUFx4_ASAP7_75t_L
set tap_delay_buffer BUFx4_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 50

# repair
set repair_corners {SS FF}
# Flat timing counts the port budgets from the mean clock arrival over every register, which
# lay up to 17 ps after the unit's own on the third pass (cell_ready read -3.9 ps there).
set setup_margin_ps 10
# Placement parasitics put a 42-load scan enable branch at 280 ps where extraction gave 396
# against the 320 ps limit, so repair on them keeps a fifth of the limit in hand. A scan link
# of 91 um from an SDFHx1 reached 330 ps once extracted, so the last repair at global route
# gives longer nets a repeater. At the tree stage the same limit added 1,084 buffers, which
# crowded the spine-edge pins until the incremental global route failed (GRT-0232).
set slew_margin_percent 20
set max_wire_length_um 80
# The kit's hold buffers fall under the *xp* exclusion above; timing repair takes them back,
# since a BUFx2 gives only about 10 ps at the fast corner.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# The second pass repaired hold to 10 ps on global-route parasitics and read -3.3 ps once
# extracted, a gap of 13.3 ps, so the margin covers that gap and the partitions' 4 to 6 ps.
set hold_margin_ps 20
# A shift hop from one register's QN to the next one's SI had 19 to 23 ps of hold slack at FF
# before repair in release 1.2, just under that margin, so 4,898 of the 6,936 hops took a
# buffer. On the 1,699 hops left without one, the extracted slack lay a median 1.6 ps and at
# the 5th percentile 4.6 ps under the estimate at the tree stage. A hop stays within the unit's
# own logic, where the partitions' flat difference does not apply, so the scan inputs are
# repaired to 8 ps, which also covers the 3 ps between the flow's timing and sign-off's.
set scan_hold_margin_ps 8
# release 1.3: at most half of release 1.2's 5,677 hold buffers
set hold_buffers_max 2838

# timing
set sdc_func constraints/eru/func.sdc
