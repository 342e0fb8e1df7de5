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
set min_clock_layer M4
set max_clock_layer M7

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

# timing
set sdc_func constraints/eru/func.sdc
