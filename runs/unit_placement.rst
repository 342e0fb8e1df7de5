Unit placed at the slow corner
==============================

Runs: ``make eru`` at commit b938858, then again with every scan port on the
west edge and the corrected partition views (commit 08c1430), 5 threads, about 5 minutes from synthesis to the picture. The eight
partitions are the placed partition's abstract and its SS timing model,
written in a session of their own without a driving cell, so every figure at
this level is an estimate: the partition is placed, not routed, and its
clock is ideal. Timing is at SS with ideal clocks, 36 ps setup uncertainty and
5% derates; scan flops are in and the unit's own chains are stitched (32 to 35
on ``clk``, 1,715 or 1,716 flops each; 36 on ``ring_clk``, 74 flops). Each
chain walks east through its southern half and back west through its northern
half, so both of its ends lie near the west edge.

.. image:: images/eru_placed.png
   :width: 600

Floorplan
---------

The floorplan takes the partition's outline from its LEF
(``reports/2_floorplan.txt``):

.. code-block:: text

   partition        134.784 x 125.280
   channel          9.990
   margin           5.022 west and east, 5.130 south, 4.995 north
   spine            28.890 (2(W - H) + 1.5c - e = 28.971)
   die              579.150 x 289.575
   u_partition_0    MX at 5.040, 159.300
   u_partition_4    R0 at 5.040, 5.130
   widest channel   9.984
   partition pins off track: 0

Grid
----

The first grid run failed its own check. VDD_AON floated because the spine's
M8 pairs lay over the VSS M6 straps, so pdngen dropped every M5-to-M8 stack
of VDD_AON; VDD_RE came in four pieces because its M8 straps stopped at each
partition; and the east margin strip had no M5 pair. The spine's M8 pairs now
sit between the M6 pairs, VDD_RE's M8 bands span each partition row, and any
column of rows that the strap pitch misses gets a pair of its own. VDD_AON,
VDD_RE and VSS then pass check_power_grid, and every supply pin is on its
net. The bumps form 5 rows of 12 sites on the 50 um grid; sign-off gets one
feed point per M8/M9 crossing under each bump (VSS 207, VDD_RE 186, VDD_AON
36). IR drop was not analysed.

Placement and timing
--------------------

The first detailed placement did not finish: the placement regions at the two
ends of the spine were filled to 49% against a density of 0.45, global
placement diverged there and left overlaps to the legalizer. Without the
regions it converges, and legalization moves cells by 0.1 um on average
(28.5 um at most).

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - global placement
     - -32.5
     - -32.5
     - 11.6
   * - detailed placement, after repair_design and repair_timing
     - +31.0
     - 0
     - +11.6
   * - detailed placement, scan pins west, corrected partition view
     - +3.5
     - 0
     - +11.6

In the first placed run the worst paths all started at the ring node's
access address and ended in its reply data (17 levels, about 7 of them
buffers) or in the register file's shadows (13 levels), at +31.0 ps.

That run had moved the scan pins of partitions 2, 3, 6 and 7 and of the
unit's chains 34 and 35 to the east edge, because with every scan pin on the
west edge chain 35's ``scan_out`` missed its functional-mode output budget by
595 ps. The specification puts the test ports on the west edge. The second
run puts them all back there and ends every unit chain near the west edge.

It also showed that the partition's SS view was wrong: ``write_timing_model``
gave the untreed clock nets' raw delay as the clock tree path (2,084.6 ps
rise, 1,583.2 ps fall), while the arcs count from an ideal clock, so the unit
saw every partition arc about 2 ns early and missed nothing. With the view
written with a clock tree path of 0 (``flow/rate_partition/views.tcl``), the
scan outputs of partitions 3 and 7 across the 530 um to the west edge came
out at -113.3 ps (TNS -659.5 ps). Repair then closed them once
``repair_timing`` no longer removed the repeaters on those wires
(``-skip_buffer_removal``):

.. code-block:: text

   path slack (ps) levels  startpoint                    endpoint
   1           3.5      5  u_partition_3/scan_out[1]     scan_out[13]
   4           7.9      6  scan_in[12]                   u_partition_3/scan_in[0]
   9          16.8      6  scan_in[28]                   u_partition_7/scan_in[0]

The unit's own logic is 30,031 cells after placement (29,272 after
synthesis) against the planned 17,000, with 7.0% SLVT.

Not run: clock tree, routing, IR drop, DRC of the grid vias (M7 to M8 at
the default cut pitch). The partition views are still from a placed, untreed
partition, so the boundary paths are estimates.
