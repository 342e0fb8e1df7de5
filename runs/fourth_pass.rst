Fourth full pass
================

This pass made the partitions' timing views agree with flat timing, moved
the unit's register taps onto the partitions' mean clock arrival, gave the
scan inputs a hold budget on the unit's side, and fixed the clock trunk's
wire rule and a register hung on a branch net of the tree. It is the first
pass built from a clean checkout: commit 13bb157 was cloned into an empty
folder with an empty build folder, and ``make -j2 signoff`` built both
levels from synthesis, their hand-off views, both sign-off runs and every own
check. The partition ran on 8 threads and the unit on @UNIT_THREADS@.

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

@TAPS@

Scan input hold budget
----------------------

The unit's setup miss of the third pass, ``scan_in[28]`` to the first scan
flop of ``u_partition_7`` (-2.8 ps), ran through a 103 ps (SS) hold buffer
behind ``scan_in[0]`` inside the partition. The partition's SDC gave its scan
inputs a minimum input delay of 0, while the unit's side of every scan path
crosses the spine from the west edge. The scan inputs now keep 100 ps of
hold budget on the unit's side, and the unit's hold repair meets the view's
hold value there.

@SCAN@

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

@TRUNK@

Results
-------

@RESULTS@

Tool row retried
----------------

The tool row for the register files' LEF pins was run again with signoff
1.6d (``--only drc``) on the third pass's GDS. It reads the same 832 M4.S.2
and 546 M4.W.5 markers on the pins, so the row stays open.

What was not checked
--------------------

@NOTCHECKED@
