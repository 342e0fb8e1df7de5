# Timing views of rate_partition, functional mode
# write_timing_model keeps whatever the session's last timing update computed, so this file
# holds only the clock and the test controls. A driving cell on clk
# added 25 ps to every arc, and the derates and 10 fF loads of the sign-off modes put the
# clock-to-output of part_ready at 427.7 ps against 340.4 ps without them. The unit applies
# its own derates to these arcs. views.tcl sets the input transitions, one model for each.
create_clock -name clk -period 1204.7 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
