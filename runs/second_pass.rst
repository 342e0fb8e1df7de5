Second full pass
================

This pass took the misses of the first full pass (`unit full pass
<unit_full_pass.rst>`_, `sign-off <signoff_first_pass.rst>`_) back into the
flow scripts and rebuilt both levels from a clean checkout of commit 531bcda
with ``make rate_partition && make -j2 signoff`` (8 threads for the partition,
6 for the unit). The Makefile change of the next commit (13f8487) lets
``make -j2 signoff`` alone do the same; that has not yet run from a clean
checkout. The own checks ran one at a time in this pass, because the job
count that was meant to run four side by side was read in a subshell; the
fix of commit b29e337 was run only on a small test recipe. Each fix was first
tried in a scratch build, and those runs are summarized at the end.

Partition
---------

The partition now passes sign-off: ``SIGNOFF PASS rate_partition: 27 passed``.

The two misses of the first pass both came from the clock tree and from the
order of repairs. The tree builder took the four clock gates as macro sinks,
gave them a root of their own and padded the register tree with delay buffers
to match. With obstruction avoidance on, it put all four second-level buffers
at x = 56 µm beside the middle macro columns, so the east leaves and the
register files of slices 2 and 3 hung on 50 to 95 µm of unbuffered wire. The
port register ``u_sequencer.part_ready`` sat on one of those leaves, which
also drove a dummy load. Now the builder runs with ``-no_obstruction_aware
-dont_use_dummy_load``, the gates and the register root share the root buffer,
and ``cts.tcl`` moves each second-level buffer to the centre of its loads.

The slew miss was a ``scan_en`` branch: one BUFx24 drove 57 SE pins up to
47 µm away. ``repair_design`` had run before timing repair, which then resized
that tree, and nothing checked slew again. Both repair stages now run
``repair_design -slew_margin 20``, and global routing runs it once more after
hold repair. The global-route stage writes ``8_global_route_electrical.txt``.

A scratch run of these changes failed ``port_buffers`` on ``scan_in[3]``: the
chain stitching joined each scan input straight to its first SI, and only a
hold buffer that happened to sit there had hidden it before. The stitching now
puts a BUFx2 behind every scan input, as the unit's did already.

.. list-table:: Partition sign-off, first and second pass
   :header-rows: 1

   * - item
     - first pass (ec47ffe)
     - second pass (531bcda)
   * - setup, every mode, SS
     - +21.0 ps
     - +14.6 ps
   * - hold, every mode, FF
     - +10.8 ps
     - +6.1 ps
   * - port skew at SS (limit 60 ps)
     - 73.6 ps (``part_ready``)
     - 18.4 ps
   * - clock skew, sign-off figure
     - 92.1 ps
     - 33.5 ps
   * - mean clock arrival at SS, with the pin's driving cell
     - 250 ps
     - 222 ps
   * - worst slew at SS / FF (limit 320 ps)
     - 330 / 361 ps, 22 and 30 SE pins over
     - 260 / 269 ps, none over
   * - IR drop, VDD / VSS (limit 0.6%)
     - 0.43% / 0.36%
     - 0.32% / 0.25%
   * - standard cells, utilization
     - 36,686, 51.1%
     - 36,110, 50.7%
   * - power, workload at SS
     - 61.9 mW
     - 61.7 mW
   * - DRC, LVS
     - clean
     - clean

The hold slack fell by 4.7 ps because the tree is shallower at the fast
corner and the hold repair works to a margin of 15 ps at global route, not at
sign-off. The sign-off's worst hold path is ``u_slice_1.u_capacity.capacity[2]``
to a scan input of ``u_slice_1.u_allocator.g_lane[2].u_lane.total[23]``.

Pin-to-sink latency from the routed SPEF of the scratch run (4 threads, one
corner a session, no driving cell on the clock pin), in ps:

.. list-table::
   :header-rows: 1

   * - sinks
     - SS before, min / mean / max
     - SS after
     - FF before
     - FF after
   * - registers (1,364)
     - 203.8 / 226.2 / 295.6
     - 180.7 / 193.8 / 212.6
     - 126.4 / 153.3 / 217.4
     - 114.4 / 124.3 / 137.7
   * - behind the clock gates (2,812)
     - 199.3 / 210.5 / 222.2
     - 178.5 / 193.8 / 208.5
     - 119.2 / 129.1 / 140.0
     - 104.8 / 118.1 / 131.6
   * - register file clock pins (24)
     - 199.0 / 230.7 / 291.5
     - 189.2 / 202.4 / 214.5
     - 124.1 / 154.7 / 214.0
     - 119.6 / 130.0 / 138.7
   * - all 4,293 sinks
     - 199.0 / 216.2 / 296.5
     - 178.5 / 193.9 / 214.5
     - 119.2 / 137.7 / 218.2
     - 104.8 / 120.3 / 138.7

The plan's 170 to 210 ps is met but for the slowest register-file pins and
registers, up to 4.5 ps over. The flow's own report, which mixes the two
corners in one session and includes the driving cell, reads 189.1 to
263.9 ps on the final layout of this pass.

.. image:: images/rate_partition_routed_second.png
   :width: 480

.. image:: images/rate_partition_congestion.png
   :width: 480

.. image:: images/rate_partition_ir_VDD.png
   :width: 480

Unit
----

The unit's run reads ``SIGNOFF FAIL eru (not signed off): 25 passed;
failed: slack, record; open: drc, electrical``. Setup, which missed by
122.7 ps in the first pass, now passes in every mode, and so does IR on all
three rails.

The first pass's setup miss on the ring node's register read
(``access_address`` to ``reply_data``) was clock skew: the launching column's
tap tree had four levels and the capturing column's three, about 120 ps
apart. Each column now has one tap buffer with the tree builder's subtree
below it, and ``cts.tcl`` adds BUFx4 stages ahead of the tap until the mean
arrival of the column's registers lies 190 ps behind the column's partition
pins (``7_cts_taps.txt``). The flow also placed and repaired with
``scan_en`` and ``test_mode`` free, so the worst paths it saw started at the
``scan_en`` port, which no sign-off mode times, and took the repair's whole
effort. Placement and setup repair now hold the test controls as in the
functional modes, while hold and electrical repair still see them free.

::

    column  registers partition pin (ps) without stages (ps)  stage (ps)  stages    with stages (ps)
    0             773             403.5             156.6        40.4       1               184.4
    1            2186             402.8             187.6        33.4       0               187.6
    2            1767             402.3             195.4        34.6       0               195.4
    3            2136             401.8             193.6        34.4       0               193.6

The grid was rebuilt after the first pass's IR run, whose voltage maps showed
every worst point fed only over 0.12 µm M5 or 0.288 µm M6 straps: the port
buffers at the north and south edges and the cells at the east and west ends.
M7 pairs of VDD_AON and VSS now run on the channel centres and the east and
west margins, M8 pairs run along the north and south margins, and M9 gives
six of every seven straps to VDD_RE and VSS (see the specification, Power).
M8 reaches M6 through the M7 straps, so the M5-to-M8 stacks whose pads made
the first pass's M6.W.2 and V7.M7.EN.1 markers are gone.

The first pass's 6,513 M4.W.3 markers sat on the vias that the partition's
grid drops onto the macros' M4 supply stripes: the kit has no layout for
``fakeregfile_128x64``, so in the unit's GDS those vias stood alone. The GDS
now draws the macro's LEF pins. That cleared M4.W.3 and brought 1,028 M4.S.2
and 744 M4.W.5 markers instead, on the macro's 24 nm signal pins, which stand
24 nm from its supply stripes. A query of the marker file placed all 1,772 on
the edges of the 96 macros. Sign-off takes the macro as a black box in the
partition's own run, where the deck passes, but not inside the partition at
the unit, so the row stays open.

.. list-table:: Unit sign-off, first and second pass
   :header-rows: 1

   * - item
     - first pass (3b87376)
     - second pass (531bcda)
   * - setup at SS, func
     - -122.7 ps (12 endpoints)
     - +17.4 ps
   * - hold at FF
     - +0.4 ps
     - -3.3 ps (3 endpoints)
   * - slew at SS (limit 320 ps)
     - 44 SE pins, up to 397 ps
     - one SI pin, 330 ps
   * - IR drop VDD_RE / VSS / VDD_AON (limit 1.8%)
     - 1.95% / 4.14% / 6.01%
     - 1.27% / 1.07% / 1.06%
   * - DRC markers judged
     - 7,770 (M4.W.3, M6.W.2, V7.M7.EN.1)
     - 1,772 (M4.S.2, M4.W.5, on the macros' pins)
   * - unit clock, mean arrival at SS / skew (sign-off)
     - 607 ps / 86 ps
     - 544 ps / 36 ps
   * - routed cells (own), wire length
     - 32,017, 345,822 µm
     - 31,199, 337,917 µm
   * - power, workload at SS
     - 505.7 mW
     - 504.5 mW
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0

The three hold misses are scan paths between neighbouring registers of
``u_register_file.shadow_rate_floor`` (QN to SI, -3.3 ps at FF). The flow's
last hold repair runs on global-route parasitics with a 10 ps margin, and its
own final report on the extracted layout shows the same -3.3 ps. The slew
miss is the SI pin of ``u_ring_node.in_data[5]``, at the end of a 91 µm
ring-chain net from ``u_ring_node.ring_out_data[5]``; the repair on
global-route estimates did not see it. An ECO stage on the routed database
(extraction, ``repair_design`` and hold repair with every existing cell
locked, the touched nets' wires removed, incremental global route, detailed
route) was tried on a copy of this pass's ``9_route.odb``. It inserted 86 hold
buffers and rerouted 172 nets, but its detailed route began with 114,002
violations at 10% of the first iteration, against 604 in the flow's own
route, and was stopped. It is not part of the flow. Its repair_design also
fixed nothing on the extracted parasitics (``EST-0027``: no estimate for the
wires it would change).

The unit's figures moved by more than 2% from ``runs/signoff.csv``, so the
record check failed; the slack, routing and exceptions figures were recorded
again from this pass with ``signoff run --only slack,routing,exceptions
--record``.

.. image:: images/eru_routed_second.png
   :width: 560

.. image:: images/eru_congestion.png
   :width: 560

.. image:: images/eru_ir_VDD_AON.png
   :width: 560

.. image:: images/eru_ir_VSS.png
   :width: 560

Own checks
----------

``make -j2 signoff`` ran every own check on the final layouts of this pass.
All pass but flat timing at SS and FF, and each fault run is rejected.
Flat timing reads both netlists with each partition copy's SPEF:

::

    flat_timing corner=SS mode=func result=FAIL setup_wns=-39.1 setup_tns=-40.9 hold_wns=12.5 hold_tns=0.0 clk_latency=560.0..629.4 clk_skew=69.5
    flat_timing corner=FF mode=func result=FAIL setup_wns=161.1 setup_tns=0.0 hold_wns=-3.4 hold_tns=-9.4 clk_latency=395.4..454.8 clk_skew=59.4

Flat skew now meets 100 ps (69.5 ps, was 127.3 ps), and insertion misses
595 ps by up to 34 ps (was 113 ps): the partitions' spread came down, but the
trunk and H-tree bring the partition pins to about 402 ps at SS against the
plan's 320 to 370 ps. The latest sink is a register file's clock pin in
partition 1 (629.4 ps). The setup miss is ``scan_in[14]`` to the first flop of
a partition chain, timed in the functional modes, where the unit's run with
the partition's view reads +17.4 ps; the hold miss is the unit's own.

The four-state reset simulation of the unit and the clamp simulation failed
in the first pass on one unknown bit of the CREDITS register of partitions 0
and 6. Synthesis had folded the reset of ``credits[0][1]`` into an AO21 whose
inputs are an XOR of two unknown bits and its inverse, which the gate models
give as X OR NOT X. The simulated copy of each netlist now evaluates the
logic in front of every flop and clock gate exactly, up to four levels and
eight unknown leaves, and gives a known value only where every value of the
unknown leaves agrees. A register without its reset still stays unknown, and
every fault run is still rejected. The clamp fault run now finds the clamp
gate by structure and Liberty function, where it looked for net names before.

Scratch runs
------------

Each fix above was tried in a build of its own before this pass. They are
summarized here because each decided a change. Their figures come from
those builds, not from this pass.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - build
     - stage reached
     - result
   * - partition clock tree (4 threads)
     - GDS, then ``signoff run --only slack,clocks,electrical``
     - slack passes (+20.0 ps, +6.3 ps), slew and port skew pass (18.4 ps);
       ``port_buffers`` failed on ``scan_in[3]``, which led to the scan input
       buffers. Two attempts to buffer the port at global route
       (``insert_buffer -net``, and a buffer made in the database before
       ``global_route -end_incremental``) crashed OpenROAD and were dropped.
   * - unit grid (2 threads)
     - grid rebuilt on the routed unit of the first pass, then
       ``signoff run --only ir``
     - VDD_RE 1.2713%, VSS 1.0738%, VDD_AON 1.1124% (limit 1.8%). An
       OpenROAD estimate of our own, checked against the first pass's
       sign-off figures (1.951% / 3.909% / 6.011% against 1.954% / 4.136% /
       6.011%), ranked the candidates first. A geometry query of our own found
       no M6 shape taller than 0.64 µm and no V7 cut without 11 nm of M7 on
       two opposite sides, where the first grid had 3,792 and 2,528. The full
       DRC deck was not run on that build.
   * - unit repair and taps (3 threads, first grid)
     - global route
     - the ring node's read path from ``access_address`` to ``reply_data``
       went from -122.7 ps (first pass, sign-off) to +6.8 ps, because its
       120 ps came from the columns' unequal tap depths; 0 slew misses. Six
       partition-to-``scan_out`` paths still missed by up to 103 ps at that
       stage.
