Fourth full pass
================

This pass made the partitions' timing views agree with flat timing, moved
the unit's register taps onto the partitions' mean clock arrival, gave the
scan inputs a hold budget on the unit's side, and fixed the clock trunk's
wire rule and a register hung on a branch net of the tree. It is the first
pass built from a clean checkout: commit 13bb157 was cloned into an empty
folder with an empty build folder, and ``make -j2 signoff`` built both
levels from synthesis, their hand-off views, both sign-off runs and every own
check. The partition ran on 8 threads and the unit on 6.

Partition views
---------------

``write_timing_model`` writes one setup and one hold value for each input,
for the input transition of its session. The third pass wrote the views at
100 ps, and the view comparison found the unit's sign-off 22 to 46 ps harsher
than flat timing in setup and 8 to 44 ps kinder in hold at every input class.
Writing the model of the third pass's partition again at other settings, in
scratch sessions, gave the cause:

.. list-table:: Change of the model's check values against the model written at 100 ps, SS, in ps
   :header-rows: 1

   * - session
     - setup (``link_valid[2]``, ``cfg_enable[3]``, ``scan_in[0]``)
     - hold (same pins)
   * - input transition 0 ps
     - -37.0, -37.0, -36.9 (rise)
     - +37.0, +37.0, +37.0 (rise)
   * - 0 ps, with the 5% derates
     - same as without
     - same as without
   * - 0 ps, and 28 ps at ``clk``
     - -44.0, -44.0, -44.0
     - +43.9, +43.9, +43.8

A pin's transition moves every check by about a third of itself, alike at
every pin and at SS and FF (28 to 31 ps at FF). The model ignores the
derates. The unit drives the partition pins with 15 to 100 ps, so no single
transition serves both checks. The view stage now writes the model at 0, 25,
50 and 100 ps in one session a corner and turns every check into a table
over the constrained pin's transition, and drives ``clk`` with the transition
that the H-tree delivers (28, 23 and 21 ps at SS, TT and FF, read from the
unit's sign-off reports of the third pass). What the views still leave out,
the derates inside the partition and the spread of the internal paths to an
output, is covered in the unit's SDC for the views (40 ps more setup and
24 ps more hold uncertainty at the partition clock pins, 0.80 and 1.10
derates on the views' arcs), each with its reason in the SDC.

With the new views and SDC, the view comparison on the third pass's layouts
(scratch sessions before this pass) read no row kinder than flat:

.. list-table:: Worst view slack less flat slack over both rows, third pass's layouts, in ps
   :header-rows: 1

   * - class, check
     - SS, old views
     - SS, new views
     - FF, old views
     - FF, new views
   * - ``link`` setup, hold
     - -22.0, +32.2
     - -1.7, -19.8
     - -31.6, +19.7
     - -14.2, -25.8
   * - ``cfg`` setup, hold
     - -37.6, +43.8
     - -19.7, -2.8
     - -45.0, +28.0
     - -29.3, -12.1
   * - ``weight`` setup, hold
     - -35.4, +8.5
     - -19.4, -26.2
     - -43.9, +17.5
     - -29.3, -12.6
   * - ``interval_start`` setup, hold
     - -38.2, +39.1
     - -19.1, -2.5
     - -45.3, +25.9
     - -29.0, -11.7
   * - ``rate`` setup, hold
     - +14.8, +11.2
     - -11.2, -24.4
     - +9.9, +7.2
     - -4.2, -16.1
   * - ``part_ready`` setup, hold
     - +8.0, +8.4
     - -17.0, -38.7
     - +3.6, +5.9
     - -9.9, -22.6
   * - ``drop`` setup, hold
     - +7.8, +10.7
     - -16.2, -33.2
     - +3.4, +6.7
     - -9.3, -20.4
   * - ``scan_in`` setup, hold
     - -11.5, +32.5
     - -3.3, -20.9
     - -26.1, +16.5
     - -13.4, -26.0
   * - ``scan_out`` setup, hold
     - -0.3, +19.8
     - -22.5, -16.0
     - +1.0, +16.2
     - -10.8, -6.5
   * - ``rst_n`` setup, hold
     - -35.6, +41.3
     - -19.1, -3.0
     - -43.9, +27.8
     - -29.2, -11.8

A finer fix would put the derates into each pin's check in the view stage,
from that pin's own internal clock and data delay, in place of one
uncertainty for every pin. It was not written: the uniform hold uncertainty
is set by ``cfg`` and ``interval_start``, whose inputs pass up to 160 ps of
hold buffers inside the partition, and so it costs the link inputs hold
buffers at the unit that flat timing would not ask for.

Unit register taps
------------------

The port budgets count from the mean clock arrival of the registers. With the
partitions as views that mean is over the unit's own registers, and in flat
timing it is over all 41,206, which the partitions' 34,344 dominate. On the
third pass the unit's registers sat 167.5 ps behind their partition pins on
average (extracted, SS, no derates), against the partitions' 180.9 ps. Two
causes were found in ``cts.tcl``: the taps were measured with the SDC's 5%
late derate against the partitions' mean, which has none (9 ps), and each
column was rounded to its nearest stage count alone. The tap session now
removes the derates, and it chooses the stage counts of the four columns
together, for the unit-wide mean. The partitions' mean is now 187.8 ps with
the H-tree's clock transition at their pin.

.. code-block:: text

   Unit register taps at the slow corner on placement parasitics, target 187.8 ps behind the partition pins
   column  source  registers partition pin (ps) without stages (ps)  stage (ps)  stages    with stages (ps)
   0       column       1246             364.0             137.9        34.2       1               169.4
   1       column       1904             362.8             159.3        31.7       1               185.7
   2       column       1456             362.3             149.1        31.6       2               199.8
   3       branch       2256             361.8             177.5        32.3       0               182.4

The four columns together sit 0.2 ps from the target (``tap stages 1 1 2 0``
in the tree stage's log). On the routed layout the view comparison's mean
clock arrival, with the partitions as views against flat, moved from 455.5
against 469.5 ps (third pass) to 478.3 against 482.5 ps at SS in the clean
run of 13bb157, so the port budgets of the unit's sign-off and of flat timing
now count from references 4.2 ps apart instead of 14.0 ps, and in release
1.0 from 472.8 and 475.6 ps, 2.9 ps apart.

Scan input hold budget
----------------------

The unit's setup miss of the third pass, ``scan_in[28]`` to the first scan
flop of ``u_partition_7`` (-2.8 ps), ran through a 103 ps (SS) hold buffer
behind ``scan_in[0]`` inside the partition. The partition's SDC gave its scan
inputs a minimum input delay of 0, while the unit's side of every scan path
crosses the spine from the west edge. The scan inputs now keep 100 ps of
hold budget on the unit's side, and the unit's hold repair meets the view's
hold value there.

In the clean run of 13bb157 the unit's worst ``scan_in`` setup at SS is
+55.5 ps with the views (flat timing: +76.7 ps), against -2.8 ps (view) and
+17.4 ps (flat) on the third pass. The partition's hold repair placed 1,689
hold buffers, against 1,685 on the third pass, so the buffers that the scan
inputs no longer need went to other paths of the new placement.

Clock trunk and tree
--------------------

The 12 M6.W.3 and 8 M7.W.3 markers of the third pass were 64 nm wire ends
at short jogs of the trunk: the deck forbids a width that is an even multiple
of the minimum across a wire's end. The trunk rule is now three times the
width and twice the spacing. The clock pin at 81.2 ps (TT) was a cell FIFO
register that the tree builder had hung on a third-level branch net; the tap
session now moves every register of such a net behind a leaf buffer. In this
pass's tree no register was left on a branch net (``leaf buffers for
registers on branch nets: 0`` in the tree stage's log).

The first clean run (commit 13bb157) had no M6.W.3 or M7.W.3 marker, but
its flat skew at SS was 117.4 ps. Its trunk report showed the cause:

.. code-block:: text

   stage            cell                    in (ps)     cell out (ps)     slew  wire (um by layer)                 loads: wire delay (ps), slew (ps)
   clk_trunk_3      BUFx24_ASAP7_75t_SL       159.9     36.2    196.1     26.6  M3 0.3, M2 0.3, M4 212.8, M5 21.7, M6 71.3 clk_h_east/A 19.5, 69.2; clk_h_west/A 58.6, 178.3

The west half of the centre net ran on 213 µm of M4 at the default width,
and the west partition pins came 52 ps after the east ones (344.5 against
291.8 ps out of their column buffers). The cells had not moved. A first
global route of the same database, in a scratch session, kept the net on M6
(288 µm), so the incremental routes after repair had rerouted it. The global
route stage now saves the guides of the wide-rule nets after its first route
and writes them back after the last incremental route (commit da5ebb0); it
gave three of the seven nets their first guides again
(``clk_trunk_3_net``, ``clk_h_east_net``, ``clk_h_west_net``). The unit was
then built again from its global route stage in a second clean folder:

.. code-block:: text

   clk_trunk_3      BUFx24_ASAP7_75t_SL       163.7     38.2    202.0     32.7  M2 3.2, M5 4.6, M4 5.0, M3 1.0, M6 275.7, M7 12.2 clk_h_east/A 21.3, 74.5; clk_h_west/A 32.5, 102.7

.. list-table:: Partition clock pins at SS (trunk report, extracted, column buffer output plus pin wire), in ps
   :header-rows: 1

   * - run
     - columns 0 and 1 (west)
     - columns 2 and 3 (east)
   * - third pass
     - 312.8 to 319.5
     - 306.8 to 307.8
   * - clean run of 13bb157
     - 348.2 to 351.2
     - 296.4 to 297.8
   * - second clean run (da5ebb0)
     - 322.6 to 329.1
     - 304.6 to 306.0

The west branch still sits about 20 ps behind the east one: its net is 32.5 ps
of wire from the centre buffer against 21.3 ps for the east branch, which
also drives the east tap.

Results
-------

The second clean run (release 1.0, see `release 1.0 <release_1_0.rst>`_)
against the third pass, at SS unless noted:

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - release 1.0
   * - partition sign-off
     - PASS, setup +12.8, hold +4.9 ps (FF)
     - PASS, setup +17.2, hold +4.6 ps (FF)
   * - unit sign-off, setup
     - -2.8 ps (``scan_in[28]``)
     - +9.7 ps (every mode; ``scan_in`` +55 ps and more)
   * - unit sign-off, hold (FF)
     - +20.0 ps
     - +18.9 ps
   * - unit clock pin slew (TT)
     - 81.2 ps at one pin
     - 39.5 ps, the worst clock pin
   * - unit DRC
     - 832 M4.S.2, 546 M4.W.5 (tool row), 12 M6.W.3, 8 M7.W.3
     - 846 M4.S.2, 570 M4.W.5, all on the macros' pins (tool row); no M6.W.3 or M7.W.3
   * - flat setup, hold
     - -3.9 ps, +12.8 ps; FF +4.9 ps hold
     - +17.2 ps, +14.4 ps; FF +213.9 ps setup, +4.6 ps hold
   * - flat insertion, skew
     - 462.2 to 540.5 ps, 78.3 ps; FF 326.5 to 380.6 ps, 54.1 ps
     - 463.1 to 550.4 ps, 87.3 ps; FF 323.8 to 392.0 ps, 68.3 ps
   * - view comparison
     - 26 rows kinder at SS, 26 at FF
     - none kinder at SS or FF; the closest, ``interval_start`` hold at SS, 2.5 ps harsher
   * - hand-off check
     - fails on input setup (+35.5 ps) and hold (-40.7 ps) at SS
     - fails on input hold at SS only (5.8 ps kinder than flat against 4 ps); setup within 2.1 ps
   * - unit cells placed, SLVT share
     - 37,629, 7.7%
     - 37,914, 7.92%
   * - unit IR drop, ``VDD_RE``, ``VSS``, ``VDD_AON``
     - 1.21%, 1.13%, 1.60%
     - 1.21%, 1.13%, 1.61%

The unit's hold repair now meets 32 ps of hold uncertainty at the partition
pins with its 20 ps margin, so the ECO stage added 570 hold buffers (third
pass: 284), most of them on the link inputs, which flat timing alone
would not ask for.

Pictures
--------

Drawn by ``make maps`` (density and congestion only) on the release build.

.. image:: images/rate_partition_density_fourth.png
   :width: 480

The partition: macros, cell density and pins by side.

.. image:: images/eru_density_fourth.png
   :width: 560

The unit, with the partitions grey and the spine coloured by cell density.

.. image:: images/eru_congestion_fourth.png
   :width: 560

The unit's global-route congestion after repair, M2 to M3 and M4 to M7. The
IR-drop maps of this pass were not drawn; the figures are in the table above.

Tool row retried
----------------

The tool row for the register files' LEF pins was run again with signoff
1.6d (``--only drc``) on the third pass's GDS. It reads the same 832 M4.S.2
and 546 M4.W.5 markers on the pins, so the row stays open.

What was not checked
--------------------

* The view comparison and the hand-off check ran at SS and FF in the
  functional mode only. Flat timing at TT was not run.
* The finer per-pin derate in the views, which would spare the link inputs'
  hold buffers, was not written.
* The tap balance was measured on the routed layout by the view
  comparison's mean clock arrival only, not column by column.
* Every figure on a path through a register file rests on its typical-only
  model under a 10% derate and is an estimate, and so is every figure of
  the unit's sign-off, which takes the partitions by their timing views.
