Hold margins by pin class: build of commit ac6e991
==================================================

Commit ac6e991 adds what release 1.3 (commit 6b42e0f, `release 1.3
<release_1_3.rst>`_) left open of its step on hold buffers:

* The partition's view stage writes each corner's view twice: as
  ``write_timing_model`` gives it (``rate_partition_CORNER.lib``, for the
  hand-off and the unit's own timing model) and with a hold margin by pin
  class added to every input hold check (``rate_partition_margined_CORNER.lib``),
  which the unit's flow and sign-off read. The partitions' clock pins in the
  unit's SDC carry the clock's own 8 ps of hold uncertainty instead of 32 ps.
  The margins (``constraints/views/rate_partition_hold_margins.tcl``) come
  from release 1.3's view comparison, at 3 ps less pessimism than each class
  showed there: at FF 8 ps (``link``), 15 (``cfg``), 14 (weight inputs), 15
  (``interval_start``), 6 (``scan_in``) and 15 (``rst_n``), at SS 15 to 23 ps.
* The view comparison times the output ``weight_credit`` as a class of its
  own. In the ``weight`` class its hold path was the worst at both corners and
  hid the weight inputs, which read 14.7 to 16.1 ps kinder than flat at SS
  with a trial margin of 1 ps.
* The partition's SDC gives the inputs that a unit register launches
  (``cfg_*``, ``weight_*``, ``interval_start``, ``rst_n``) a hold budget of
  20 ps. In release 1.3's flat timing their earliest change reached the first
  load behind the pin 27.2 ps after the partition's mean register clock at FF
  (67.2 ps at SS), and with a budget of 0 they held 485 of the partition's
  760 hold buffers behind its input pins.

It is not a release: the unit's sign-off fails its clocks check on port skew,
and two of the 26 own checks fail, flat timing at SS on skew and the view
comparison on one output row. The cause of the skew is the unit's tap stage
choice, which commit 706321f changes; see The tap stages below.

How it was built
----------------

One clone of commit ac6e991 with ``build`` linked to an empty folder ran
``make -j2 signoff`` alone in 148.0 min (8,881.5 s), and it exited 2. While
the unit's flow ran, ``signoff run --record`` and ``--release`` ran on the
partition from the project's checkout at the same commit with the same build
folder. The unit's ``--record`` and ``--release`` runs were not made, and
``runs/signoff.csv`` keeps release 1.3's figures: the partition's record run
wrote its figures there, and that file was set back, since the build is not
a release. Before the make, a trial of the partition from global placement
(the same inputs, in another folder) and a trial of the unit with the margined
views on release 1.3's partition ran, and CI passed at ac6e991 in 494.3 s.

.. code-block:: text

   make -j2 signoff (ac6e991), exit status 2:
   SIGNOFF PASS rate_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL eru (not signed off): 27 passed; failed: clocks; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  clocks       26 of 32 items passed, 1099 s
         fail port_skew/func/SS/clk: 0.071033 ns (at most 0.060235), u_cell_fifo.cell_data[78]$_SDFFCE_PN0P_/CLK at 0.5184, mean 0.4473; 9 of 151 port registers over
         fail port_skew/func/TT/clk: 0.060525 ns (at most 0.060235), u_cell_fifo.cell_data[78]$_SDFFCE_PN0P_/CLK at 0.4187, mean 0.3582; 1 of 151 port registers over
         (the same in func_re_off and capture)
   own checks: 24 of 26 pass; FAIL flat-timing-SS, FAIL view-compare

   flat_timing corner=SS mode=func result=FAIL setup_wns=19.9 setup_tns=0.0 hold_wns=12.4 hold_tns=0.0 clk_latency=435.6..559.7 clk_skew=124.0 ...
   flat_timing corner=FF mode=func result=PASS setup_wns=209.4 setup_tns=0.0 hold_wns=4.8 hold_tns=0.0 clk_latency=299.4..392.5 clk_skew=93.1 ...
   view_compare corner=SS result=FAIL rows=44 kinder=2 problems=0    (link north hold +3.99, link south hold +4.27)
   view_compare corner=FF result=FAIL rows=44 kinder=1 problems=0    (scan_out south setup +1.13)

   signoff run --record, partition (ac6e991):
   SIGNOFF PASS rate_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run --release, partition (ac6e991):
   SIGNOFF PASS rate_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Results
-------

Hold buffers by cause, from ``scripts/power_baseline/run.sh`` on this build
(the same script as release 1.3's table):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cause
     - release 1.3 (6b42e0f)
     - this build (ac6e991)
   * - partition: scan Q to SI
     - 656
     - 656
   * - partition: register-file paths
     - 278
     - 278
   * - partition: partition pins
     - 760 (``cfg_*`` 459, ``link_*`` 260)
     - 541 (``cfg_*`` 258, ``link_*`` 260)
   * - partition: other
     - 6
     - 5
   * - partition: all
     - 1,700
     - 1,480
   * - unit: scan, link inputs, unit ports, other
     - 307, 318, 75, 156
     - 180, 0, 18, 143
   * - unit: all (ECO stage)
     - 856 (359)
     - 341 (35)

The unit's link inputs took no hold buffer: at FF their class margin is
8 ps against 24 ps, and flat timing still finds their hold met. Per
partition copy the pin class fell by 219 buffers, so flat timing holds 1,752
fewer across the eight copies. The partition's largest class is now scan
``Q`` to ``SI`` (656), which this build does not change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (6b42e0f)
     - this build (ac6e991)
   * - partition setup, hold (sign-off)
     - +10.9, +7.6 ps
     - +19.9, +7.4 ps
   * - partition cells, utilization
     - 36,493, 52.82%
     - 36,259, 52.68%
   * - partition power, at the view energy
     - 33.56, 23.12 mW
     - 33.56, 23.12 mW
   * - partition pin to its sinks (SS, view session)
     - 158.8 to 201.6 ps, mean 181.1
     - 158.9 to 201.1 ps, mean 180.8
   * - unit setup, hold (sign-off)
     - +26.6, +8.1 ps
     - +21.4, +1.2 ps
   * - unit power, at the view energy
     - 279.25, 195.73 mW
     - 279.24, 195.72 mW
   * - unit placed cells
     - 33,301
     - 32,768
   * - unit port skew (sign-off, SS; at most 60.2 ps)
     - within
     - 71.0 ps (FAIL)
   * - IR drop, unit VDD_RE, VSS, VDD_AON
     - 0.66%, 0.77%, 1.39%
     - 0.66%, 0.69%, 1.35%
   * - flat setup, hold at SS; hold at FF
     - +10.9, +13.1; +7.6 ps
     - +19.9, +12.4; +4.8 ps
   * - flat insertion and skew, SS
     - 457.0 to 521.4 ps, 64.4 ps
     - 435.6 to 559.7 ps, 124.0 ps (FAIL)
   * - flat insertion and skew, FF
     - 314.0 to 369.4 ps, 55.4 ps
     - 299.4 to 392.5 ps, 93.1 ps
   * - trunk
     - every net on its planned layers
     - every net on its planned layers

The unit's worst hold path at FF (+1.2 ps) runs from the port ``cell_ready``
to ``u_cell_fifo.read_beat[0]``, whose port budget counts from a reference
register under the east tap.

The view comparison with the margined views fails three rows. At SS the
``link`` hold rows read 3.99 ps (north) and 4.27 ps (south) kinder than flat
timing. A link input's hold path starts at the port budget's reference
register, the register nearest the mean clock arrival, and that register is
a unit register in the view session (``u_cell_fifo.slot[3][89]`` under the
east tap, early 421.95 ps) and a partition register in flat timing (414.98
ps): 7.0 ps apart, where the link class's margin keeps 3 ps over release
1.3's comparison, in which the two lay closer. At FF ``scan_out`` south
setup reads 1.13 ps kinder (210.56 against 209.43 ps); it read 2.28 ps
harsher in release 1.3, and the trial below finds its cause in the
partition's last stage on that chain. Every other input class reads harsher
than flat in hold at both corners.

The layout: the unit's cells in the spine and along the east edge, with the
output FIFO and the cell builder in the south-east and north-east corners.

.. image:: images/eru_routed_ac6e991.png
   :width: 560

The tap stages
--------------

The tree stage gives each of the unit's four register taps whole delay
stages, so that the unit's registers sit as far behind the partition pins as
the partitions' registers do (180.8 ps at SS). It chose among the sixteen
rounding choices by the mean over all unit registers alone. On this build's
placement (``reports/7_cts_taps.txt``) the columns stood at 146.3, 158.0,
149.6 and 182.9 ps before stages, and the mean rule gave the east column,
already behind the target, a stage (213.4 ps) to make up for the west and
third columns, left at 146 and 150 ps. The east column's registers in the
die's south-east corner then reached 559.7 ps at SS in flat timing, and its
output registers left the port-skew window of sign-off's clocks check.

Commit 706321f gives no stage to a column that already lies behind the
target, and chooses the rounding with the least root-mean-square distance of
the columns from the target, weighted by their registers. On this build's
table it gives stages 1, 1, 1, 0 (columns at 173.4, 184.1, 175.8 and 187.8 ps
on placement parasitics, mean 3.4 ps from the target) where the mean rule
gave 0, 1, 0, 1.

A trial of commit 706321f ran the unit's stages again from the tree stage on
a copy of this build's folder (the same partition, synthesis and
placement), with six threads as in the flow, and then the flat timing runs,
the view comparison and sign-off's ``clocks`` and ``slack`` checks on its
layout:

.. code-block:: text

   tap stages 1 1 1 0, columns 4.7 ps (root mean square) and unit register mean 3.4 ps from the target
   flat_timing corner=SS mode=func result=PASS setup_wns=10.7 setup_tns=0.0 hold_wns=12.4 hold_tns=0.0 clk_latency=460.0..540.0 clk_skew=80.0 ...
   flat_timing corner=FF mode=func result=PASS setup_wns=208.8 setup_tns=0.0 hold_wns=7.4 hold_tns=0.0 clk_latency=318.0..383.2 clk_skew=65.2 ...
   (shift, capture and func_re_off pass at both corners)
   view_compare corner=SS result=PASS rows=44 kinder=0 problems=0
   view_compare corner=FF result=FAIL rows=44 kinder=1 problems=0    (scan_out south setup +1.15)
   PASS  clocks       32 of 32 items passed, 740 s
   PASS  slack        60 of 60 items passed, 103 s
   figures: period_ns=1.2047 setup_slack_ns=0.010706 hold_slack_ns=0.008016

Flat skew is 80.0 ps at SS and 65.2 ps at FF, the port skew is within
sign-off's window, and the unit keeps 354 cells of the hold-buffer masters
(339 in this build). The east column's corner registers still reach 540.0
ps at SS behind one 140 um branch from the tap to the south-east corner,
against 521.4 ps in release 1.3.

With the east tap's stage gone, the two sessions' reference registers at SS
lie 3.1 ps apart (``u_cell_builder.rates[0][43]`` at 422.42 ps, a partition
register at 419.37 ps), and the ``link`` hold rows read 0.19 and 0.38 ps
kinder than flat, within the check's 1.0 ps but above the 3 ps that the
margins were set to keep. The view comparison's ``scan_out`` row at FF stays
1.15 ps kinder, so the tap stages are not its cause. On that path (``scan_out[0]`` of ``u_partition_7``
to ``scan_out[28]``) flat timing reaches the unit's first buffer 5.96 ps later
than the view does: the partition's last stage is a ``BUFx3`` here (a
``BUFx4f`` in release 1.3), which drives its own wire and the unit's wire to
that buffer as one net, while the view's arc is looked up at the load of the
pin alone. The port budget's reference register of the view session lies
4.2 ps before flat timing's, which makes up for all but 1.15 ps of it. The
row read 2.28 ps harsher than flat in release 1.3. Not fixed.

The port-launched classes at SS
-------------------------------

After these runs, the margins of ``link`` and ``scan_in`` at SS and TT went
back to the uniform 24 ps (commit 4f1286a; FF stays at 8 and 6 ps,
and FF sets the hold buffers). The view stage, run again at SS and TT on this
build's routed partition with the new margins, wrote the same plain views as
this build and the margined views with 24 ps on both classes. The view
comparison at SS on the trial's layout with that SS view then read the
``link`` hold rows 5.81 and 5.62 ps and the ``scan_in`` rows 11.88 ps harsher
than flat timing (``result=PASS``, no row kinder). On this build's own layout
the ``link`` rows would read about 2.0 ps harsher, from its 4.27 ps less the
6 ps added; that was not run.

The scan outputs' last stage
----------------------------

Commit 50d2693 places each partition scan output's buffer at its pin, as a
``BUFx4f``, where the chain's last register drives it. In this build the
buffers of chains 0 and 3 stood at their chains' last registers, 41 and 47 um
from the pins, and at SS the path to ``scan_out[0]`` spent 20.5 ps on that
wire, with a 96 ps slew at the pin. In the partition of commit 50d2693's
clean build (`build of commit 50d2693 <build_50d2693.rst>`_) the buffers lie within 1 um
of their pins, and repair made chain 0's a ``BUFx6f`` behind a ``BUFx10``.

The view comparison ran once more on the trial's unit layout above, with
that partition's netlist, SPEF and margined views in place of this build's.
The unit's wires were the trial's, and the partition pins lie where they
did:

.. code-block:: text

   view_compare corner=FF result=PASS rows=44 kinder=0 problems=0
   scan_out  south  FF  setup  220.08  234.87  -14.79
   view_compare corner=SS result=PASS rows=44 kinder=0 problems=0
   link      south  SS  hold   100.97  106.85   -5.88

The ``scan_out`` south row at FF went from 1.15 ps kinder to 14.79 ps
harsher than flat timing.

What is open
------------

The clean build of commit 50d2693 (`build of commit 50d2693
<build_50d2693.rst>`_) holds commits 706321f, 4f1286a and 50d2693. Its flat
timing and view comparison pass at SS and FF, and its unit has 346 hold
buffers. What stays open of this record:

* The port budget's reference register moves between the view and flat
  sessions by 3 to 7 ps from one layout to the next, which shifts every row
  that a unit port launches. At SS the ``link`` and ``scan_in`` margins are
  back at 24 ps for it; at FF these rows read 2.6 to 4.6 ps harsher in both
  layouts of this record, and the closest row of the build of commit
  50d2693 was ``link`` hold at FF, 2.32 ps harsher.
* The partition's largest hold class, scan ``Q`` to ``SI`` (655 buffers in
  the build of commit 50d2693), is not changed; its remaining ``cfg_*``
  buffers (258) come from the 20 ps budget, which keeps 7 ps under the
  earliest arrival at FF while the same inputs arrive 67 ps after the mean
  clock at SS, where the partition also repairs hold.
* The view comparison holds each class by its worst path alone (see the View
  comparison README, section Limits).
