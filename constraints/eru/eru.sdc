# Unit eru, all modes: the mode file sets sdc_mode before it sources this one
# Times in ps, capacitance in fF.

if {![info exists sdc_mode] || $sdc_mode ni {func func_re_off shift capture}} {
    error "eru.sdc: set sdc_mode to func, func_re_off, shift or capture first"
}
set test_modes [expr {$sdc_mode in {shift capture}}]

# Clocks
if {$sdc_mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 1204.7
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

foreach clock {clk ring_clk} {
    set_clock_uncertainty -setup 36 [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode controls
# Functional modes hold the test controls low, which closes every scan path and
# keeps the reset synchronizers and clamps out of their test bypass.
if {$test_modes} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}
# scan_en selects the shift path of every scan flop and opens the clock gates
# during shift, and is held low in the other three modes.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

if {$sdc_mode eq "func_re_off"} {
    # With VDD_RE off the power sequencer holds both clamp groups closed and the
    # partitions in reset, so every partition output reaches the unit as a constant 0.
    # Synthesis merges ready_clamp_open into the partition reset registers, which equal
    # it in every state. The registers have only an inverted output (QN).
    set_case_analysis 1 [get_pins {u_power_sequencer.data_clamp_open*/QN u_power_sequencer.partition_rst_n*/QN}]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port groups
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {link_valid[*] link_dest[*] link_length[*] link_qdepth[*] cell_ready
    power_down_req power_good test_mode scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {cell_data[*] cell_valid cell_first cell_last power_down_ack} $core_scan_out]]
# chain 36 is the ring_clk chain
set ring_scan_in [get_ports {scan_in[36]}]
set ring_scan_out [get_ports {scan_out[36]}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 480 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 600 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
set_input_delay {*}$ring_outside -max 480 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 600 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Resets
if {$test_modes} {
    # The tester holds both resets inactive through shift and capture. Test mode takes
    # them straight from the pins past their synchronizers, where rst_n would otherwise
    # be timed to the ring clock's registers and to every register within one period.
    set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
} else {
    # Functional modes: each reset pin is asynchronous and enters two-stage synchronizers
    # (rst_n on clk and on ring_clk, ring_rst_n on ring_clk and on clk). The delays of 0
    # only give the paths a launch clock. The bound keeps the wire to every first stage
    # within one core period, and hold is not checked because the synchronizers settle
    # the edge.
    set_input_delay {*}$outside 0 [get_ports rst_n]
    set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
    set_max_delay 1204.7 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# Clock crossings
# clk and ring_clk are asynchronous. The ring node hands each access over by a
# toggle handshake with held data, so a crossing is bounded to one core period
# and its hold check is dropped, since the synchronizers absorb any skew.
set_max_delay 1204.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound and reason for the way back from the ring to the core
set_max_delay 1204.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check back to the core either, for the same synchronizers
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Partition views
# These apply where the partitions are their timing views, never to the flat netlist. The
# views leave out the 5% derates inside the partition, which cost 14 to 22 ps of setup at its
# boundary in flat timing. With the views, the port budgets count from the unit's own
# registers, whose mean clock arrival lay 13 to 17 ps before the mean over all registers in
# flat timing of the third pass, so the partitions' clock pins carry 40 ps more setup
# uncertainty. In hold, the derates act on the clock inside the partition and on the paths
# behind its inputs, by an amount that differs from one pin class to the next. The unit reads
# the views that carry a hold margin by pin class for it
# (constraints/views/rate_partition_hold_margins.tcl), so the pins keep the clock's own 8 ps
# of hold uncertainty, set here beside their setup value. A view's
# clock-to-output arc is the latest path to its pin, while flat timing found the shortest
# one to the same pin up to 27 ps (10%) earlier than the arc with its 5%, and the latest up
# to 15 ps later. So the arcs take 20% early and 10% late.
if {[llength [get_lib_cells -quiet */rate_partition]]} {
    set_clock_uncertainty -setup 76 [get_pins u_partition_*/clk]
    set_clock_uncertainty -hold 8 [get_pins u_partition_*/clk]
    set_timing_derate -early 0.80 -cell_delay [get_lib_cells */rate_partition]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */rate_partition]
}
