First build of release 1.3
==========================

Commit bc3b21a is the first commit with the whole of release 1.3's design
change: the register files' port clocks gated by their enables, the
register-file gates as ICGx4 at the tree stage, the unit's hold repair with
the scan inputs to a margin of their own, the register files held at 1.5 mW
in the partition's power and IR runs, and release 1.3's goals. One clone of
it was built from an empty build folder by ``make -j2 signoff`` (build A), and
a second clone by ``make -j2 all`` beside it (build B, `unit repeatability
<unit_repeatability.rst>`_). No other sign-off run of the unit ran beside
build A's.

The partition is signed off (``SIGNOFF PASS rate_partition``, its figures
equal to those recorded from the first clean build of commit cfd417a). The
unit is not: its run fails on two misses of the design and on its record,
which still holds release 1.2's figures, and DRC stays open on the tool row.
Every own check passes but flat timing at SS, which fails on the same path
as the unit's setup. The fixes of the two misses are in later commits and
have not been through a full run. This build is therefore not release 1.3.

Verdicts
--------

.. code-block:: text

   make -j2 signoff (bc3b21a), exit status 2:
   SIGNOFF PASS rate_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL eru (not signed off): 25 passed; failed: gatesim, slack, record; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

   FAIL  slack        58 of 60 items passed
         fail output_setup/func/SS: -0.022422 ns (at least 0), u_partition_7/scan_out[2] to scan_out[30]; 1 of 178 endpoints miss
         fail output_setup/capture/SS: -0.022722 ns (at least 0), u_partition_7/scan_out[2] to scan_out[30]; 1 of 178 endpoints miss
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from ones: %Error: memory_128x64.sv:46: Assertion failed in
              eru_tb.dut.u_u_partition_0.u_slice_0.u_demand.one_word_one_port: 'assert' failed.
   OPEN  drc          3 of 5 items passed, 2149 s
         fail rule/M4.S.2: 832 of 'Min. horizontal spacing between M4 : 40nm' at (554.09, 5.77) in eru, ...
         fail rule/M4.W.5: 594 of 'Min. horizontal width of M4 : 44nm' at (554.06, 8.21) in eru, ...
   PASS  goals        3 of 3 items passed
   FAIL  record       12 of 16 items passed
         fail power_mw: 279.23, recorded as 504.87 (within 10.1)

   own checks: 23 of 24 pass; flat-timing-SS fails
   flat_timing corner=SS mode=func result=FAIL setup_wns=-2.0 hold_wns=14.5 clk_latency=460.5..537.5 clk_skew=77.0
   flat_timing corner=SS mode=capture result=FAIL setup_wns=-2.3 hold_wns=14.5 clk_latency=460.5..537.5 clk_skew=77.0

Build A took 137 min: the partition from synthesis to its timing views in
29.3 min, its sign-off run in 7 min beside the unit's flow, the unit's stages
in 73.6 min (detailed route 30.1 min, ECO stage 19.3 min), and the unit's
sign-off run in 40 min (DRC 35.8 min) with the own checks beside it. The
macro-pin DRC check passes: every one of the 832 and 594 markers lies on the
LEF pins of a ``fakeregfile_128x64`` inside a partition, as in every release
before.

Before and after
----------------

Release 1.2 is commit 3ddd22c (`release 1.2 <release_1_2.rst>`_, `power
recovery <power_recovery.rst>`_). Power is at SS on the sign-off workload.
``scripts/power_baseline/run.sh`` gave the groups of both columns from each
build's own sign-off results and layouts.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2 (3ddd22c)
     - first build of release 1.3 (bc3b21a)
   * - partition power, sign-off ``power_mw``
     - 61.76 mW
     - 33.56 mW, of which 10.44 mW is the register files' peak-load addition
   * - partition power at the register files' view energy (goal at most 30.9 mW)
     - 61.76 mW
     - 23.12 mW
   * - unit power, sign-off ``power_mw``
     - 504.87 mW
     - 279.23 mW, of which 83.52 mW is the addition
   * - unit power at the register files' view energy (goal at most 252.4 mW)
     - 504.87 mW
     - 195.71 mW
   * - register-file clock pins, a partition
     - 53.62 mW (4.468 mW a copy)
     - 15.16 mW (meter A 0.557, meter B 0.773, demand memory 2.459 mW a copy)
   * - other groups, a partition: clock tree, registers, logic, hold and repair buffers, leakage
     - 1.95, 3.52, 0.51, 0.04, 0.22, 0.33 mW
     - 1.76, 3.53, 0.53, 0.04, 0.19, 0.35 mW
   * - unit's own cells: clock tree, registers, logic, hold and repair buffers, leakage
     - 3.18, 5.95, 0.36, 0.03, 0.64, 0.61 mW
     - 3.14, 5.95, 0.36, 0.06, 0.65, 0.57 mW
   * - ``rclk`` and ``wclk`` toggles a second
     - 1.661e9 on every pin
     - 1.61e8 to 1.38e9, two edges for each read or write of the workload (table below)
   * - partition cells (synthesis, final)
     - 34,135, 36,132
     - 34,448, 36,180
   * - unit's placed cells
     - 37,776
     - 33,197
   * - unit hold buffers (flow and ECO stage; goal at most 2,838)
     - 5,677: scan 5,168, link inputs 346, unit ports 44, other 119
     - 1,026: scan 195, link inputs 685, unit ports 28, other 118
   * - partition hold buffers
     - 1,693: scan 729, register-file paths 182, partition pins 768, other 14
     - 1,651: scan 605, register-file paths 289, partition pins 755, other 2
   * - partition setup (SS), hold (FF), sign-off
     - +17.2, +4.6 ps
     - +18.7, +4.4 ps
   * - unit setup (SS), hold (FF), sign-off
     - +12.2, +15.6 ps
     - -22.7 ps (scan_out[30]), +8.1 ps
   * - flat setup, hold at SS; hold at FF
     - +17.2, +14.4; +4.6 ps
     - -2.0 (scan_out[30]), +14.5; +4.4 ps
   * - flat insertion and skew, SS
     - 456.2 to 533.6 ps, 77.4 ps
     - 460.5 to 537.5 ps, 77.0 ps
   * - flat insertion and skew, FF
     - 318.0 to 376.0 ps, 58.0 ps
     - 320.5 to 382.3 ps, 61.8 ps
   * - partition clock pin to its sinks, SS (view session)
     - 152.0 to 211.3 ps, mean 187.8 ps
     - 155.1 to 201.6 ps, mean 178.6 ps; register-file clock pins 157.5 to 174.6 ps
   * - partition pins from the unit's clk (trunk report, SS)
     - 297.8 to 312.4 ps
     - 296.5 to 301.4 ps, every trunk net on its planned layers
   * - IR drop, partition VDD, VSS (limit 0.6%)
     - 0.53% worst rail
     - 0.19%, 0.43%
   * - IR drop, unit VDD_RE, VSS, VDD_AON (limit 1.8%)
     - 1.21%, 1.13%, 1.60%
     - 0.66%, 0.69%, 1.73%
   * - partition utilization, core
     - 52.95%, 130.95 x 121.5 um
     - 52.80%, 130.95 x 122.04 um
   * - die, spine
     - 161,296 um2, 28.89 um
     - 161,296 um2 (sign-off), 27.81 um
   * - clock pin slew at TT, partition and unit
     - 51.3, 38.2 ps
     - 50.8, 35.8 ps
   * - SLVT share, partition and unit
     - 3.32%, 7.94%
     - 3.25%, 8.38%

The register-file table of the power baseline, on this build's partition
workload (``rate_partition_tb``). Each ``rclk`` and ``wclk`` now toggles at
twice its port's access rate on the 1.204 ns workload clock, where release
1.2 toggled every pin at 1.66113e9 a second:

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 28 24

   * - register file
     - reads a cycle
     - writes a cycle
     - ``rclk``, ``wclk`` toggles a second (copies, lowest to highest)
     - clock pins, mW a copy (release 1.2: 4.468)
   * - meter A
     - 0.109
     - 0.141
     - 1.61e8 to 1.98e8, 2.14e8 to 2.50e8
     - 0.557
   * - meter B
     - 0.157
     - 0.189
     - 2.22e8 to 2.96e8, 2.74e8 to 3.48e8
     - 0.773
   * - demand memory
     - 0.831
     - 0.270
     - 1.38e9, 4.48e8 to 4.49e8
     - 2.459

The power figure and the view energy differ by exactly the peak-load
addition: ``power.macro_mw`` gives each of the 12 register files 0.87 mW on
top of its view, so that the least-used meter bank (0.63 mW of its own) is
held at 1.5 mW, and sign-off adds that to ``power_mw`` and to its IR run but
not to ``instances.tsv``. The goals are set on ``power_mw`` less the addition
(``power_at_view_mw``), and the IR figures above carry it.

The misses
----------

Unit setup at ``scan_out[30]``. The path runs from the last register of
partition 7's chain 2 through the clamp and eleven repeaters along the spine
to the unit's west edge, against the 600 ps output delay that the locked
limits give every port in the functional and capture modes. The view's arc
from ``clk`` to ``scan_out[2]`` grew from 324.9 to 377.0 ps, because the
stitch ended chain 2 on ``u_weight_queue.write_dest[5]``, an SDFHx1 whose QN
carries 13 fF of functional load (169 ps of slew), where release 1.2's chain
ended on a register with 1.4 fF. The partition's budget let that pass: it
kept 268.7 ps for a scan output after the mean clock, and this path took 163
ps. The unit's side of these paths took 398 to 415 ps. Commit 1036e0a gives
scan outputs 148.7 ps in the partition and 1,020 ps to the unit. A first
trial at 118.7 ps (not committed) failed the partition by 20.7 ps at global
route, on a chain's end on a late leaf 128 ps after the mean clock. A
partition built from the inputs of commit 1036e0a reaches its four scan
outputs 269 to 282 ps after its ``clk`` pin at SS (release 1.2: 275 to 287
ps; this build: up to 342 ps), and its flow report reads +10.9 ps of setup
at SS and +7.6 ps of hold at FF. Its synthesis gave 114 cells more than this
build's, from the memory wrapper's new ``reset_n`` below (synthesis reads no
SDC), so its outline is one row taller again and the unit's spine 27.27 um.

Unit gate-level simulation. Sign-off's gate-level runs that start every
register at one failed the memory wrapper's assertion in the first cycle of
every test, before any reset had reached the partitions' RTL models. The
runs from random states passed, and so did the partition's own gate-level
runs, whose netlist has no assertion. Commit b85f472 starts the check with
the first reset. ``signoff run --only gatesim`` with that RTL on this build's
unit netlist passed 24 of 24, and the partition's benches with release 1.2's
meter still fail on the assertion.

Record. ``runs/signoff.csv`` holds release 1.2's unit figures, so power, cell
area and setup lie outside their 2%. The partition's rows were recorded from
the first clean build of commit cfd417a and held.

Pictures
--------

Cell density of the unit (``make maps`` on build A): the spine, the cells of
the east margin and the corners beside it at the east end.

.. image:: images/eru_density_release_1_3_first.png
   :width: 560

The partition: the link input stage reaches down to each link's pins, and
the rows between the pin groups along the link edge (bottom) stay nearly
empty.

.. image:: images/rate_partition_density_release_1_3_first.png
   :width: 420

VDD_AON drop of the unit, worst 1.73% at a clock leaf buffer in the east
margin.

.. image:: images/eru_ir_VDD_AON_release_1_3_first.png
   :width: 560

What else the build showed
--------------------------

* The partition's outline grew by one row (122.04 against 121.5 um of core),
  because synthesis gave 313 more cells (the register files' gates and the
  meters' delayed clear) and the outline adds 8% growth from the scan
  netlist; the partition grew 6.1% in fact. The spine lost 1.08 um and the
  die kept its area. 149 unit cells now sit in the south margin and 65 in
  the north margin at the east end, against 1 and 0 in release 1.2, beside
  the 1,910 in the east margin (1,873), all at global placement. On the tree
  stage's placement parasitics the registers there were clocked up to 45 ps
  after the spine's (641 against 596 ps, derated), and the worst VDD_AON drop
  (1.73% against 1.8%) is at a clock leaf buffer in the east margin. The flat
  skew stayed at 77.0 ps.
* The scan inputs' own margin took the unit's scan hold buffers from 5,168 to
  195, and the unit's hold slack at FF from +15.6 to +8.1 ps. The worst hold
  paths of sign-off now end on ``SI`` pins (``u_rate_bus`` and
  ``u_register_file`` registers), at the 8 ps to which they were repaired.
  The link inputs took 685 hold buffers against 346, which we have not
  looked into. The views' margins by pin class, which would lower the link
  inputs' uniform 32 ps, were not written. The view comparison of build A
  finds every pin class harsher than flat timing in hold, at its closest
  corner and row by 2.9 ps (``interval_start``), 5.6 ps (``rst_n``), 5.8 ps
  (``link``), 7.0 ps (``cfg``), 8.5 ps (``scan_in``), 15.5 to 23.1 ps
  (``rate``, ``weight``, ``scan_out``, ``drop``, ``part_ready``), so a margin
  by class could take at most that much off each.
* The partition's register-file paths took 289 hold buffers against 182,
  since the register files' clock pins now arrive 157.5 to 174.6 ps after the
  pin, among the earliest sinks.
* Cells along the link edge. No blockage, region, padding or cut row keeps
  cells out of the partition's lowest rows: rows and fill are there, and
  global placement already leaves them. The link pins pull only the link
  input stage, 144 cells of about 15 um2 in all, which sits at 4 to 28 um from
  the edge (median 10 um). The meter logic goes to the macros' pins, and at
  53% utilization the regions have room to spare. In the bottom 8.6 um of the
  slice regions logic fills 3 to 21% of the sites, against 46 to 50% above.
  The rows are left to the link logic that is there. A lower placement density
  would spread every region instead; that was not tried.
* Unit mutants: 27 of 30 and 19 of 20 caught, as in release 1.2, with one
  more proved equivalent. Among the 4 survivors is the allocator gate's test
  enable held at one.

Trial of the scan output budget
-------------------------------

The inputs of commit 1036e0a (the scan outputs' budget and the assertion from
the first reset) were built once more, partition and unit in one folder from
a copy of the checkout, not a clean clone. The partition's flow report reads
+10.9 ps of setup at SS and +7.6 ps of hold at FF, and its scan outputs lie
269 to 282 ps after its ``clk`` pin. On the routed unit, before its ECO
stage, setup read +20.0 ps at SS with no endpoint under the 10 ps margin,
against -37.3 ps in build A, and hold at FF -18.0 ps with 411 misses. The
ECO stage added 407 HB4xp67, after which the flow read +17.7 ps of setup at
SS and +8.0 ps of hold at FF. The final stage then stopped on the trunk plan
check, so that trial has no final layout, GDS or sign-off run::

    FAIL: trunk wire off its plan: clk_trunk_2_net: 8.2 um on M1 to M5 for 2 pins and 2.3 um of jogs

The net's run took 119.7 um of M6 against 122.0 um planned and 5.8 um of M5,
with the partitions' outline two rows taller than release 1.2's and the
spine at 27.27 um. Its buffer took 34.5 ps and its wire 20.9 ps to the next
buffer, against 34.1 and 16.7 ps in build A. Why the router left the run
there was not looked into.

Not done
--------

* No unit layout has been signed off with the scan outputs' new budget, and
  the trial of commit 1036e0a's inputs stopped at the unit's final stage on
  the trunk plan check.
* No ``signoff run --release`` or ``--record`` was run on this build.
* The views' hold margins by pin class are not written.
