Partition placed at the slow corner
===================================

Run: ``make rate_partition`` at commit cdeb38d (synthesis through detailed
placement, views and checks), 6 threads, about 6.5 minutes from synthesis to
the placed database. Timing is at SS (0.63 V, 100 C) with ideal clocks, 36 ps
setup uncertainty, 5% derates on cells and nets and 10% on the macros, whose
only view is typical. Scan flops (SDFH) and the four clock gates are in the
netlist, and the four chains (1,067 to 1,068 flops) are stitched by location.

.. image:: images/rate_partition_placed.png
   :width: 400

Outline
-------

The outline was derived from the synthesized area, not from the plan's
estimate (``reports/2_floorplan_outline.txt``):

.. code-block:: text

   standard cells after synthesis         34135 cells,    4370 um2
   growth from scan netlist to layout        16 %
   expected final cell area               5430 um2
   macros                                    12 x 8.36 x 33.60 um = 3370.8 um2
   core area at 53 % utilization         16606 um2
   column height (stack pitch 33.75)       101.10 um
   least H (column + 8.0 um band)         109.35 um
   core H x W                            124.20 x 133.70 um
   outline H x W (0.54 um margin)        125.28 x 134.78 um
   unit spine S = 2(W - H) + 1.5c - e      29.0 um

The least H of 109.35 um would have given W - H above the 10 um that a spine
of at most 30 um allows, so H was raised to 124.2 um. The spine of 29 um is
close to its upper bound because the partition is 22% larger than planned.
Placed utilization is 48.7%, and 51.5% is expected on the final layout
(``scripts/check_floorplan.tcl``, target 53% with a margin of 4 points).

Timing
------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - global placement, after repair_design and repair_timing
     - +1.1
     - 0
     - -7.3
   * - detailed placement
     - -6.2
     - -15.2
     - -7.7

The worst path is the weight times candidate product of a lane, launched by
the registered weight of the demand word (report lines):

.. code-block:: text

   Startpoint: u_slice_0.u_allocator.word_weight[0]$_DFF_P_
   Endpoint: u_slice_0.u_allocator.g_lane[4].u_lane.product[18]$_DFF_P_
     86.79   86.79 v u_slice_0.u_allocator.word_weight[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     54.25  141.04 v place3319/Y (BUFx2_ASAP7_75t_L)
     ...     (five MAJx2 carry stages, 459.95 to 678.19)
     54.47 1146.40 ^ _38285_/Y (XOR2x2_ASAP7_75t_R)
    -36.00 1168.70   clock uncertainty
    -28.45 1140.25   library setup time
     -6.19   slack (VIOLATED)

The next group starts at the sequencer's bank-select register
``u_sequencer.count_bank_q``, which fans out to the demand update of all four
slices (-5.2 and -3.8 ps). Both are within the trial's goal of 5% of the
period (60 ps). The weight register's buffer (``place3319``) shows that the
weight fans out to all six lanes of a slice; a copy of the register per lane
would take about 50 ps off, and the bank select would gain from a copy per
slice. These are left for the timing closure of the full pass, because setup
after the clock tree and routing will move.

Hold is reported with ideal clocks and is repaired after the clock tree.

What was not run: clock tree, routing, parasitics from extraction, and the
fast corner.

The timing views written from this run first carried the untreed clock nets'
raw delay as their clock tree path (2,084.6 ps at SS) against arcs that count
from an ideal clock; the views stage now writes a clock tree path of 0 until
the routed partition replaces it (see the unit's placement record).
