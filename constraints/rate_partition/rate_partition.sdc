# rate_partition constraints, in ps and fF; func.sdc, shift.sdc, capture.sdc and views.sdc set the mode

if {![info exists sdc_mode]} {
    error "rate_partition.sdc is read through func.sdc, shift.sdc, capture.sdc or views.sdc"
}
if {![info exists sdc_driver]} {
    set sdc_driver 1
}

# Port budgets
# A boundary path has 1204.7 - 36 = 1168.7 ps after the setup uncertainty. The link inputs come
# straight from the unit's pins, where the outside world takes 480 ps, and the unit's port
# buffer and wire to our pin add 80 ps, so 560 ps are spent before the pin. Every other pin
# is register to register with a unit register, and the unit's side holds the clamp AND gate
# and the spine wire, so it gets 700 ps and we keep 468.7 ps for one clock-to-output or a pin
# to a flop. Hold counts from the same clock edge, with the earliest change at the pin as the
# minimum delay.
set link_input_delay 560
set input_delay 700
set output_delay 700
# The unit's scan ports sit on its west edge, so a chain of the far columns crosses up to
# 450 um of the unit before our pin. Our chains start and end beside their pins, so scan_in
# keeps 268.7 ps here and leaves the rest to the unit. The unit's side of the far columns'
# scan_out paths took 398 to 415 ps from our pin to its own, ahead of its 600 ps output delay,
# and with 268.7 ps here the first build with gated register-file clocks ended chain 2 on a
# flop with 13 fF of functional load, which reached the pin 163 ps after the mean clock and
# missed setup at the unit by 22 ps. A chain's end on a late leaf reached the pin 128 ps after
# the mean, so scan_out keeps 148.7 ps, and the unit 1,020 ps.
set scan_input_delay 900
set scan_output_delay 1020
# The link inputs and the test controls come from the unit's ports through a port buffer, and
# the outputs end at unit registers, so these count hold from the clock edge itself.
set hold_delay 0
# The other inputs leave a unit register, whose clock-to-output and the spine wire came first.
# In release 1.3's flat timing (commit 6b42e0f) their earliest change reached the first load
# behind the pin 27.2 ps after the partition's mean register clock at FF (cfg_rate_floor[5] of
# partition 1; cfg 27.2 to 42.3 ps by group, weight 42.7, interval_start 45.2, rst_n 63.7) and
# 67.2 ps after it at SS. With 0 here they took 485 of the partition's 760 hold buffers behind
# its input pins (459 on cfg_*), ahead of delay that the unit's side always adds. They keep
# 20 ps, 7 ps under the earliest at FF, and the unit's hold repair meets the view's hold value
# on its own side.
set registered_hold_delay 20
# The same wire makes the unit's side of a scan_in path long at every corner, so 100 ps of
# its hold budget stay outside. With 0 here, hold repair put a 103 ps (SS) hold buffer behind
# scan_in[0] on the third pass, and the unit's path from scan_in[28] then missed setup by 2.8 ps.
# The unit's hold repair meets the view's hold value on its own side.
set scan_hold_delay 100

# clk
set period [expr {$sdc_mode eq "shift" ? 10000.0 : 1204.7}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls by mode
switch $sdc_mode {
    func {
        # Functional mode keeps the scan muxes on their D inputs.
        set_case_analysis 0 [get_ports scan_en]
        # Functional mode has test mode off.
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # Shift runs the chains through SI and holds every clock gate open.
        set_case_analysis 1 [get_ports scan_en]
        # Test mode stays on through shift.
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # Capture takes the functional D inputs into the scan flops.
        set_case_analysis 0 [get_ports scan_en]
        # Test mode stays on through capture.
        set_case_analysis 1 [get_ports test_mode]
    }
    default {
        error "unknown mode $sdc_mode"
    }
}

# electrical environment
if {$sdc_driver} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file has only a typical view, which stands for every corner, so it gets 10%.
# Its checks are derated late only, because a smaller hold check would help.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# port delays against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_inputs [get_ports {link_valid* link_dest* link_length* link_qdepth*}]
set registered_inputs [get_ports {interval_start cfg_* weight_valid weight_link* weight_dest* weight_value* rst_n}]
set test_inputs [get_ports {test_mode scan_en}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set other_outputs [get_ports -filter "direction == output" {rate_* part_ready drop_* weight_credit*}]
set_input_delay {*}$outside -max $link_input_delay $link_inputs
set_input_delay {*}$outside -min $hold_delay $link_inputs
set_input_delay {*}$outside -max $input_delay $registered_inputs
set_input_delay {*}$outside -min $registered_hold_delay $registered_inputs
set_input_delay {*}$outside -max $input_delay $test_inputs
set_input_delay {*}$outside -min $hold_delay $test_inputs
set_input_delay {*}$outside -max $scan_input_delay $scan_inputs
set_input_delay {*}$outside -min $scan_hold_delay $scan_inputs
set_output_delay {*}$outside -max $output_delay $other_outputs
set_output_delay {*}$outside -min $hold_delay $other_outputs
set_output_delay {*}$outside -max $scan_output_delay $scan_outputs
set_output_delay {*}$outside -min $hold_delay $scan_outputs
