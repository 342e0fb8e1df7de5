Power recovery: the release 1.2 baseline
========================================

At SS on the sign-off workload the unit ``eru`` draws 504.9 mW, of which
494.1 mW are its eight ``rate_partition`` copies at 61.76 mW each. Most of it
is the energy that the view of ``fakeregfile_128x64`` charges on every edge
of ``rclk`` and ``wclk``. These tables are the baseline of the power and area
recovery, taken from the layouts and sign-off results of release 1.2 (commit
3ddd22c) as they were built, with nothing rebuilt. The rules behind each
table are in the README *Power baseline* beside the scripts.

``scripts/power_baseline/run.sh`` made this table from release 1.2 (commit 3ddd22c). It read these
files of the build folder: ``signoff/rate_partition/report.json``,
``signoff/rate_partition/power/instances.tsv``, ``signoff/rate_partition/power/ports.sdc``,
``signoff/rate_partition/activity/activity.tcl``, ``rate_partition/final.odb``,
``rate_partition/final.spef``, ``signoff/eru/report.json``, ``signoff/eru/power/instances.tsv``,
``signoff/eru/power/ports.sdc``, ``signoff/eru/activity/activity.tcl``, ``eru/final.odb``,
``eru/final.spef``, and the macro views of the power run
(``signoff/rate_partition/power/macro0.lib``, ``signoff/eru/power/macro0.lib`` and ``macro1.lib``),
with the kit's SS cell views.

.. list-table:: Power at SS on the workload, mW
   :header-rows: 1
   :widths: 16 40 8 8 8 8 12

   * - group
     - identified by
     - partition cells
     - partition
     - unit's own cells
     - unit's own
     - unit with its partitions
   * - register-file clock pins
     - internal power of ``rclk`` and ``wclk`` of each ``fakeregfile_128x64``, measured as the drop in its row when a rerun of the power session stills both pins
     - 12
     - 53.621
     - 0
     - 0.000
     - 428.970
   * - register-file other pins and leakage
     - the rest of each ``fakeregfile_128x64`` row, with the other input pins, the switching of the ``rdata_out`` nets and the view's leakage
     -
     - 1.574
     -
     - 0.000
     - 12.594
   * - clock tree
     - buffers, inverters and ``ICGx`` clock gates passed walking back from every Liberty clock pin to its port, and the buffers and inverters loading those nets (``clkload``). The clock nets' switching is in their rows.
     - 186
     - 1.953
     - 324
     - 3.175
     - 18.799
   * - registers
     - masters with a Liberty clock pin, other than ``ICGx`` and the macros
     - 4,269
     - 3.519
     - 6,936
     - 5.953
     - 34.107
   * - combinational logic
     - every other Liberty cell, synthesis's ``_N_`` buffers and inverters and the scan port buffers among them
     - 27,568
     - 0.513
     - 19,480
     - 0.356
     - 4.459
   * - hold buffers
     - masters ``HB1xp67`` to ``HB4xp67``, instances named ``holdN`` (a few are ``BUFx2`` or ``BUFx4``) and buffers new in ``9_eco.odb``
     - 1,693
     - 0.037
     - 5,677
     - 0.029
     - 0.325
   * - repair and port buffers
     - other buffers with the resizer's names (``placeN``, ``wireN``, ``rebufferN``, ``load_slewN``, ``max_lengthN``, ``splitN``, ``cloneN``, ``inputN``, ``outputN``)
     - 2,416
     - 0.216
     - 5,359
     - 0.635
     - 2.363
   * - leakage of standard cells
     - leakage of every Liberty cell but the macros, left out of the rows above
     -
     - 0.331
     -
     - 0.612
     - 3.256
   * - fill, decap and tap cells
     - masters without Liberty (``FILLER``, ``DECAP``, ``TAPCELL``), 0 W in sign-off's rows
     - 55,403
     - 0.000
     - 94,800
     - 0.000
     - 0.000
   * - partitions
     - 8 x the partition's ``power_mw``, which sign-off adds to each copy's row of 0 W, since the partition's view states no power
     -
     -
     - 8
     - 494.113
     -
   * - sum of the groups
     -
     - 91,547
     - 61.764
     - 132,584
     - 504.873
     - 504.873
   * - sign-off ``power_mw``
     - ``report.json`` of each level
     -
     - 61.764
     -
     - 504.873
     - 504.873
   * - sum minus sign-off
     - tolerance 0.0005 mW
     -
     - 2.75e-08
     -
     - -1.00e-07
     - -1.00e-07

``scripts/power_baseline/run.sh`` made this table from release 1.2 (commit 3ddd22c). The duty of
``ren_in`` and ``wen_in`` and the toggle rate of ``rclk`` and ``wclk`` are those of
``signoff/rate_partition/activity/activity.tcl``, checked against the activity that the power
session used. The clock pins' energy is 1.345 pJ an edge, from the kit's ``fakeregfile_128x64.lib``.

.. list-table:: Register file ports on the partition's workload
   :header-rows: 1
   :widths: 20 7 9 13 9 13 15 10

   * - register file
     - copies
     - reads a cycle
     - min to max
     - writes a cycle
     - min to max
     - rclk, wclk toggles a second
     - clock pins, mW a copy
   * - meter A (``u_meter_a``)
     - 4
     - 0.109
     - 0.097 to 0.119
     - 0.141
     - 0.129 to 0.151
     - 1.66113e+09
     - 4.468
   * - meter B (``u_meter_b``)
     - 4
     - 0.157
     - 0.133 to 0.178
     - 0.189
     - 0.165 to 0.210
     - 1.66113e+09
     - 4.468
   * - demand memory (``u_demand``)
     - 4
     - 0.831
     - 0.831 to 0.831
     - 0.270
     - 0.270 to 0.270
     - 1.66113e+09
     - 4.468
   * - all twelve
     - 12
     - 0.366
     - 0.097 to 0.831
     - 0.200
     - 0.129 to 0.270
     - 1.66113e+09
     - 4.468

``scripts/power_baseline/run.sh`` made this table from release 1.2 (commit 3ddd22c). It read each
level's ``final.odb``, the stage databases ``7_cts_tree.odb``, ``7_cts.odb``,
``8_global_route.odb``, ``9_route.odb`` and ``9_eco.odb`` (a buffer's stage is the first that holds
it), ``logs/7_cts_repair.log``, ``logs/8_global_route.log``, ``logs/9_eco.log`` and
``reports/9_eco.txt``.

.. list-table:: Hold buffers by cause and by the stage that inserted them
   :header-rows: 1
   :widths: 14 34 12 14 12 14

   * - level
     - cause
     - CTS repair (7_cts)
     - global route repair (8_global_route)
     - ECO stage (9_eco)
     - in final.odb
   * - rate_partition
     - scan Q to SI
     - 653
     - 76
     - 0
     - 729
   * - rate_partition
     - register-file paths
     - 182
     - 0
     - 0
     - 182
   * - rate_partition
     - partition pins
     - 756
     - 12
     - 0
     - 768
   * - rate_partition
     - other
     - 5
     - 9
     - 0
     - 14
   * - rate_partition
     - all hold buffers
     - 1,596
     - 97
     - 0
     - 1,693
   * - rate_partition
     - the log's count (RSZ-0032)
     - 2
     - 7
     - none
     - 9
   * - rate_partition
     - standard cells of the level (all instances)
     -
     -
     -
     - 36,132 (91,547)
   * - rate_partition
     - hold buffers among the standard cells
     -
     -
     -
     - 4.7%
   * - rate_partition
     - hold buffer area, um2 (share of the standard cells' area)
     -
     -
     -
     - 172.7 (3.5%)
   * - eru
     - scan Q to SI
     - 4,828
     - 84
     - 256
     - 5,168
   * - eru
     - register-file paths
     - 0
     - 0
     - 0
     - 0
   * - eru
     - link inputs
     - 217
     - 0
     - 129
     - 346
   * - eru
     - unit ports
     - 24
     - 18
     - 2
     - 44
   * - eru
     - other
     - 100
     - 13
     - 6
     - 119
   * - eru
     - all hold buffers
     - 5,169
     - 115
     - 393
     - 5,677
   * - eru
     - of which ``HB1xp67`` wire buffers of repair_design
     - 13
     - 9
     - 0
     - 22
   * - eru
     - the log's count (RSZ-0032)
     - 5,156
     - 106
     - 6
     - 5,268
   * - eru
     - standard cells of the level (all instances)
     -
     -
     -
     - 37,776 (132,584)
   * - eru
     - hold buffers among the standard cells
     -
     -
     -
     - 15.0%
   * - eru
     - hold buffer area, um2 (share of the standard cells' area)
     -
     -
     -
     - 578.4 (10.0%)

Power
-----

The groups add up to sign-off's ``power_mw`` at both levels, to within
3e-8 mW at the partition and 1e-7 mW at the unit (the tolerance is
0.0005 mW). The groups take sign-off's ``power/instances.tsv`` row by row.
Our own OpenROAD session on the same inputs gave every part of every row
again to within 1e-12 W at both levels. The same session then stilled the
register files' clock pins to measure their share. Each register file
dropped by 4.468440 mW, which is the view's 1.345 pJ on each rise and fall
times 1.66113e9 edges a second on each of its two clock pins.

Our groups, each with its cells' leakage, add up to sign-off's own
``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw`` and
``macro_power_mw`` at both levels, to the last digit given. Our clock tree
is the same set of cells as sign-off's clock group (186 in the partition,
324 in the unit). Its roots are the port ``clk`` at both levels and
``ring_clk`` in the unit.

At the partition the register files' clock pins draw 53.6 of 61.8 mW (86.8%).
The register files' other 1.57 mW are almost all leakage (12 x 128.9 uW).
The registers draw 3.5 mW and the clock tree 2.0 mW. The hold buffers draw
0.04 mW, so they matter for area, not for power.

Sign-off counts the partitions at the unit as follows. Its power run at the
unit reads a copy of the partition's Liberty view (``rate_partition_SS``),
which states no power, so each partition's row in ``instances.tsv`` is 0 W.
Sign-off then adds the ``power_mw`` of the partition's own sign-off run to
each copy, and says so in a note ("each rate_partition counts with the
61.76 mW of its own run"). ``macro_power_mw`` of the unit is 8 x 61.764 =
494.113 mW. The partitions' share of the unit's figure therefore comes from
the partition's own workload (``rate_partition_tb``, 4,316 cycles) and not
from the unit's (``eru_tb``). The unit's own cells draw 10.761 mW, of which
the registers take 5.95 mW and the clock tree (with the trunk and both
clocks) 3.17 mW. The last column of the power table spreads the partitions
over their groups, which puts 429.0 of the unit's 504.9 mW (85.0%) on the
register files' clock pins.

Register file ports
-------------------

Each partition holds twelve register files, four of each kind, one in each
link slice. The enables are ``ren_in`` and ``wen_in`` (the view's pins), both
active high in the project's model of the register file. Their duties come
from the partition's workload, a simulation without delays, so that each
duty is the share of cycles with a read or a write. The unit's workload
holds no activity inside the partitions, so the unit has no figures of its
own here. Every ``rclk`` and ``wclk`` toggles at 1.66113e9 a second in the
power run, which is two edges in each cycle of the workload's 1.204 ns
clock. The functional mode signs ``clk`` off at 1.2047 ns.

The view charges its clock energy on every edge, whatever the enables do.
On the duties above, 72% of the clock-pin energy (38.5 of 53.6 mW in the
partition) is charged on ``rclk`` in cycles without a read and on ``wclk``
in cycles without a write. This is arithmetic on the table, not a run. No layout with gated register
file clocks has been built or timed.

Hold buffers
------------

The hold buffers are the masters ``HB1xp67`` to ``HB4xp67``, the cells
named ``holdN`` by the resizer's hold repair (four ``BUFx2`` in the partition
and two ``BUFx4`` in the unit among them), and any buffer that the ECO stage
added. A buffer's stage is the first stage database that holds it. No hold
buffer was removed after its stage.

The unit's 22 ``HB1xp67`` are named ``wireN``, as ``repair_design`` names
its wire buffers, and sit on the long configuration nets into the
partitions' ``cfg_*`` pins. They came in at CTS repair (13) and at global
route (9), the two stages that allow the hold cells to ``repair_design``.
They count as hold buffers by their master, fall under *other*, and have a
row of their own in the table.

The log's ``RSZ-0032`` count and the databases agree at the unit's CTS
repair (5,156) and global route (106) stages, but not at the partition's
(2 and 7 against 1,596 and 97) nor at the unit's ECO stage (6 against 393).
The ECO report ``reports/9_eco.txt`` lists 392 ``HB4xp67`` and one
``BUFx4``, as the database does. The area column of the partition's
``7_cts_repair.log`` reads +2.0%, which is what 1,596 buffers of about
0.102 um2 add to the partition's 8,290 um2 (the area of its view). We
count from the databases.

Each hold buffer's chain was traced through buffers to its driving pin and
to its load pins, and a load pin on logic was followed to the registers,
register files, partitions and ports that it reaches. The cause is the first
of these that fits:

1. scan Q to SI: a register drives the chain and every endpoint is an ``SI``
   pin (at the unit, a partition's ``scan_out`` and ``scan_in`` count as
   such).
2. register-file paths: a register file drives the chain, or an endpoint is
   a register file's input.
3. link inputs (unit): an endpoint is a partition's ``link_*`` pin.
4. partition pins (partition) or unit ports (unit): a port of the level
   drives the chain, or an endpoint is an output port.
5. other: the rest.

Scan shift paths take 5,168 of the unit's 5,677 hold buffers (91%) and 729
of the partition's 1,693 (43%). In the partition 754 more sit between the
input ports (mostly ``cfg_*`` and ``link_*``) and the registers behind them,
and 182 on paths into the register files, mostly to ``wdata_in`` through one
gate. In the unit 346 sit on the ``link_*`` nets from the unit's ports to
the partitions. A chain that reaches an ``SI`` pin and another endpoint is
classed by the other endpoint. There are 34 such in the partition (all
register-file paths) and 69 in the unit (61 other, 8 unit ports). The
causes are read from the netlist alone. No timing session named the path
that each buffer repairs.

What was run
------------

``scripts/power_baseline/run.sh`` ran once on the release 1.2 build folder,
with the label ``'release 1.2'``, in about two minutes with two threads. No session
held more than 1.2 GB. It read the instance lists of ``7_cts_tree.odb`` to
``9_eco.odb`` and ``final.odb`` of both levels, checked sign-off's tables,
ran one power session a level and wrote the tables above.

The script was run three more times on copies of the build folder with one
input spoiled, and each run stopped with exit status 1 before its power
sessions:

.. code-block:: text

   instances.tsv cut in a line:
   FAIL: .../signoff/rate_partition/power/instances.tsv: the last line is cut off
   instances.tsv cut after 50,000 lines:
   FAIL: .../signoff/rate_partition/power/instances.tsv has 49999 instances and final.odb 91547; missing FILLER_113_1001, FILLER_113_1012, FILLER_113_1016
   the unit's power_mw raised by 0.01 mW:
   FAIL: .../signoff/eru/power/instances.tsv: 132584 rows add up to 504.873500 mW, and report.json gives 504.883500 mW

After
-----

The first build of release 1.3 (commit bc3b21a) was measured with the same
script (commit 2af59c9, which adds the register files' peak-load addition as
a group of its own), from that build's own sign-off results: the partition
draws 23.12 mW at the view energy (33.56 mW with the addition) and the unit
195.71 mW (279.23 mW), the twelve register files' clock pins 15.16 mW, and
the unit has 1,026 hold buffers, 195 of them on scan paths. The tables are
in `first build of release 1.3 <release_1_3_first_build.rst>`_. Release 1.3
itself (commit 6b42e0f) reads 23.12 mW and 195.73 mW at the view energy and
856 unit hold buffers (307 on scan paths), from the same script on its
build (`release 1.3 <release_1_3.rst>`_).

Not checked
-----------

* The partitions' power at the unit is the partition's workload eight times.
  The unit's workload was not run on the partitions' netlists, so their
  register file use in the unit is not known.
* The hold causes are structural. Where a chain feeds an ``SI`` pin and
  another endpoint, the rule decides, not the timer.
* Why ``RSZ-0032`` gives fewer buffers than the database at three of the
  five stages where it appears was not looked into.
* ``signoff`` was not run again. Its results of release 1.2 were read as
  they stand.
* Only release 1.2 and the first build of release 1.3 were measured, at SS
  and in the functional mode of the workload, as sign-off's power check runs
  it.
