# Hold margins of the partition's timing views by pin class, in ps
#
# flow/rate_partition/views.tcl writes each corner's view twice: rate_partition_CORNER.lib as
# write_timing_model gives it (the hand-off view, from which the unit's own model is written),
# and rate_partition_margined_CORNER.lib, in which every hold check of an input pin is raised by
# its class's margin below. The unit's flow and sign-off read the margined views, and its SDC
# gives the partitions' clock pins the clock's own 8 ps of hold uncertainty.
#
# A margin covers what the view leaves out of hold at its pins: the 5% derates inside the
# partition on its clock tree and on the paths behind the pin, which flat timing applies. Up to
# release 1.3 (commit 6b42e0f) one uniform margin of 24 ps (32 ps of hold
# uncertainty on the clock pins) stood for every class. Its view comparison (functional mode,
# worst hold path through each class in each row) read the views with that margin more
# pessimistic than flat timing by these figures, in ps:
#
#   class            SS (north, south)     FF (north, south)
#   link             9.62, 9.85            20.20, 19.77
#   cfg              6.85, 7.46            12.91, 13.92
#   weight inputs    8.32, 6.90            13.94, 13.42
#   interval_start   4.58, 4.39            12.61, 12.57
#   scan_in          12.72, 12.52          21.32, 21.20
#   rst_n            5.33, 5.60            13.04, 12.94
#
# That comparison counted weight_credit, an output, in the weight class, and its worst path
# hid the weight inputs. Their figures come from the same build timed with weight_credit as a
# class of its own and trial margins of 1 ps (SS) and 10 ps (FF) on the weight inputs, which
# read 14.68 and 16.10 ps kinder than flat at SS and 0.06 and 0.58 ps kinder at FF.
#
# Each class's margin at a corner is 24 ps less the smaller figure of its two rows, plus 3 ps,
# rounded up to the ps, so that each class stays at least 3 ps more pessimistic than flat
# timing on that build. TT has no comparison and takes the larger of the SS and FF margins.
#
# The classes that a unit port launches (link, scan_in) keep the uniform 24 ps at SS and TT.
# Their hold paths start at the port budget's reference register, the register nearest the
# mean clock arrival, which is a unit register in the view session and a partition register
# in flat timing; at SS the two lay 7.0 ps apart on the build of commit ac6e991 and 3.1 ps
# apart on a trial layout of the same inputs, and with 18 ps the link rows there read 0.19 to
# 4.27 ps kinder than flat timing (scan_in, at 15 ps, up to 0.88 ps). At FF these rows read
# 2.6 to 4.6 ps harsher in both layouts, and FF sets the hold buffers.
# test_mode and scan_en are held by case analysis while the views are written and have no
# checks in them.
#
# The partition's SDC gives the inputs that a unit register launches a minimum input delay
# (hold budget) of 20 ps. Fewer hold buffers behind a pin leave less delay inside the
# partition for the derates to act on, which makes the view more pessimistic against flat
# timing, not kinder. The view comparison of every build checks these margins again.

set view_hold_margin_classes {
    link           {link_valid* link_dest* link_length* link_qdepth*}
    cfg            {cfg_*}
    weight         {weight_valid weight_link* weight_dest* weight_value*}
    interval_start {interval_start}
    scan_in        {scan_in*}
    rst_n          {rst_n}
}

set view_hold_margins_ps {
    SS {link 24 cfg 21 weight 21 interval_start 23 scan_in 24 rst_n 22}
    TT {link 24 cfg 21 weight 21 interval_start 23 scan_in 24 rst_n 22}
    FF {link  8 cfg 15 weight 14 interval_start 15 scan_in  6 rst_n 15}
}
