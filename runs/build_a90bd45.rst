Build of commit a90bd45
=======================

The layout of this build is release 1.5. The partition is signed off
(``SIGNOFF PASS``, also with ``--release``). The unit passes every sign-off
check but DRC, which stays open on its tool row, so it reads ``SIGNOFF
OPEN`` and is not signed off. The gate-level runs, power and IR of the unit
pass again. Every own check passes in the last ``make -j2 signoff`` (commit
f9a1a7d), after the changes to the four-state windows and to the scan
bench's build described below.

The ring node
-------------

Release 1.4 held the ring node's frame bit ``in_frame`` low during the ring
side's reset, and the frame logic's run counter ``run_length`` left that
reset at 0. Call RE0 the first ``ring_clk`` edge that samples ``ring_rst_n``
high, so the ring side leaves its reset at RE2. A run of six to nine bytes
that started before RE2, with its last five bytes a whole write sampled from
RE2, was taken for a new five-byte frame from RE2 and executed. Commit
6e28012 makes ``in_frame`` a plain input register again and leaves
``run_length`` at its overlong value (6) in reset, so a run that is still
high when the reset ends never completes, and a run whose first byte is
sampled from RE2 on counts from 0. The five-byte frames that start at RE0 or
RE1 stay discarded, since they too are under way at RE2.

The testbench is the locked copy. Its ``reset_ring`` run sends these runs
as well, and its ring master drives every ring byte 1 ns after a ``ring_clk``
edge. On the RTL before the change (commit 5a844dd) it failed:

.. code-block:: text

   BENCH FAIL: run of 6 bytes starting 1 ring edges after the release of ring_rst_n: answered 0500000080096301

With the change, the five-byte writes from edges 0 and 1 and the runs of
six to nine bytes are discarded with nothing written, the writes from edges
2 and 3 are answered done, and ``reset_ring``, ``reset_core`` and
``reset_both`` pass. ``signoff run --only lock,design,bench,coverage,mutants``
on that tree passed (bench 16 of 16), with mutants 10, 19, 20 and 97
surviving as before.

The build
---------

The build folder of release 1.4 was moved to commit a90bd45 (the ring node
change, and the unit's stages on 12 threads in place of 6) and ``make -j2
signoff`` was run in it from 06:50 to 10:29. The stages hash their inputs'
content, so the partition, whose inputs did not change, was not rebuilt, and
the unit was rebuilt from synthesis. The unit's stage times:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - build of 4f42dbb (6 threads)
     - this build (12 threads)
   * - synthesis through clock tree repair
     - 21.1 min
     - 19.7 min
   * - global route
     - 42.3 min
     - 26.2 min
   * - detailed route
     - 98.9 min
     - 49.6 min
   * - ECO, its route, final, GDS, views
     - 71.4 min
     - 51.6 min (the route's two sessions 32.2 min)

The global route ended with no overflow (426,317 um of wire), and the
detailed route with no router violations (10,649 after the first iteration,
then 1,343, 649, 5 and 0). The ECO stage read the routed database at SS and
FF and added 32 hold buffers:

.. code-block:: text

   before, on the extraction of 9_route.odb
     corner   setup WNS (ps)   setup misses  hold WNS (ps)    hold misses
     SS                 17.6              0           25.3              0
     FF                198.5              0            5.0             33
   new cells:
     HB4xp67_ASAP7_75t_R              32

The ECO route's first session stopped with ``[ERROR DRT-1231] Pin
column_bank\[0\].u_bank.ewma_shift\[0\]\[11\]$_SDFFCE_PN0P_/SE does not have
access point`` after 228 s. The stage script handles this case: it removed
the wires of that pin's net (``net8829``), and make ran the route again in a
new session, which ended with no router violations (26, 0) after 28.4 min.

.. code-block:: text

   after, on the extraction of 9_eco.odb
     corner   setup WNS (ps)   setup misses  hold WNS (ps)    hold misses
     SS                 17.5              0           27.2              0
     FF                198.5              0            8.0              1
     slew and capacitance violators: 0
   clock nets held with their wires: 300 (12 without their rule for the route), changed by the route: 0

A miss here is an endpoint under the ECO stage's own hold target (20 ps, or
8 ps at a scan input), not a sign-off violation.

Sign-off
--------

The make's sign-off runs and own checks gave:

.. code-block:: text

   SIGNOFF PASS rate_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eru (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

   PASS  gatesim      24 of 24 items passed, 1483 s
   PASS  power        4 of 4 items passed, 611 s
   PASS  ir           3 of 3 items passed, 1074 s
   OPEN  drc          3 of 5 items passed, 4741 s
         fail rule/M4.S.2: 818 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
         fail rule/M4.W.5: 570 of 'Min. horizontal width of M4 : 44nm' ... [open: tool: ...]
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=29309 cell_area_um2=5286.5 wire_length_um=3.5508e+05 power_mw=279.28
            setup_slack_ns=0.018287 hold_slack_ns=0.008049 power_at_view_mw=195.76

   own checks: 24 of 26 pass; FAIL reset-unit, FAIL clamp

Every gate-level run of the unit's final netlist passes, from every start
state, now that the testbench's ring master no longer changes the ring
inputs at the edge that samples them. Power and IR, which take their
activity from the workload run, have figures again. The DRC tool row was
tried again and reads 818 M4.S.2 and 570 M4.W.5 markers, all on the register
files' LEF pins (``macro-pin-drc-unit``: 1,388 markers, 1,388 on those pins,
none elsewhere).

Four-state checks
-----------------

``reset-unit`` and ``clamp`` failed on one unknown bit of a ring answer:

.. code-block:: text

   FAIL cycle 1469: ring answer to 013: unknown bits: 00 00 13 0X 01
   FAIL cycle 1486: ring answer to 013: unexpected read data: 00 00 13 0X 01

Register 0x013 is the ``CREDITS`` register of partition 3, and bit 1 of its
counter stayed unknown from the start. The register file loads 8 into every
counter while the unit or the partition is in reset, and sign-off's
equivalence check holds the final netlist to the RTL, so the unknown was the
gate models' pessimism on reconvergent logic that the four-state copy is
meant to resolve (see the four-state checks' notes). The copy evaluates the
logic in front of each flop exactly, within a window of at most four levels
and, until then, 12 leaves. The D logic of ``credits[3][1]`` has 14 leaves at
four levels, so its window was cut to three levels (10 leaves), which do not
reach the reconvergence. The netlists of earlier builds did not need more.

Commit 02917c2 raises the leaf limit to 16. On this build's netlists:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - run
     - 12 leaves (make)
     - 16 leaves
     - exact windows, unit (16 leaves)
   * - ``reset-unit``
     - FAIL, 763 s
     - PASS, 1,194 s
     - 6,659 of 6,936 (was 6,620)
   * - ``clamp``
     - FAIL, 1,087 s
     - PASS, 1,352 s
     -
   * - ``reset-partition``
     - PASS, 69 s
     - PASS, 139 s
     - 3,027 of 3,919 (partition)
   * - ``fault-reset-unit``
     - PASS, 2,712 s
     - PASS (rejected), 3,400 s
     -
   * - ``fault-clamp``
     - PASS, 1,104 s
     - PASS (rejected), 1,355 s
     -
   * - ``fault-reset-partition``
     - PASS, 191 s
     - PASS (rejected), 332 s
     -

The runs with 16 leaves were made with ``scripts/four_state/run.sh`` beside
a sign-off run, three or five at a time. Trials with 20 leaves at five levels
and 24 leaves at six levels also passed ``reset-unit``. The fault simulation
of ``fault-reset-unit`` took 2,116 s, close to the bound of 2,400 s a
simulation, so the same commit sets the bound to 3,600 s.

``make own-checks`` then ran all 23 checks of the make's first list in the
same build folder at commit 26022c3 (50 min, beside the unit's release run).
22 passed, the six four-state runs among them, and ``scan-unit`` failed in
its Verilator build:

.. code-block:: text

   undefined reference to `Vrate_partition::hierName() const'
   collect2: error: ld returned 1 exit status
   FAIL: Verilator build, see build/scan_sim/unit_verilator/build.log

The unit's scan bench takes ``rate_partition`` as a hierarchical block, and
with two build jobs Verilator's make invoked the block's own make twice. In
the failing build both compiled the block into the same folder at once. Two
more runs of the same netlist passed: the unchanged script, whose block
happened to compile once (271 s), and one with ``--build-jobs 1``, which
invokes the block's make once (280 s). Commit f9a1a7d builds that way.

The clone was then moved to commit f9a1a7d and ``make -j2 signoff`` was run
again in the same build folder (17:54 to 19:44). Every stage was found up to
date, and the make ran both sign-off runs and all own checks. It exited 0:

.. code-block:: text

   SIGNOFF PASS rate_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eru (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   OPEN  drc          3 of 5 items passed, 5413 s
         fail rule/M4.S.2: 818 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
         fail rule/M4.W.5: 570 of 'Min. horizontal width of M4 : 44nm' ... [open: tool: ...]
   figures: synth_cells=29309 cell_area_um2=5286.5 power_mw=279.28
            setup_slack_ns=0.018287 hold_slack_ns=0.008049 power_at_view_mw=195.76

   own checks: 26 of 26 pass (reset-unit 878 s, clamp 1,268 s, fault-reset-unit 3,695 s, scan-unit 231 s)

The figures of both levels repeat those of the first make to the last digit.
The fault simulation of ``fault-reset-unit`` took 2,558 s in this make,
which the old bound of 2,400 s would have stopped.

Record and release runs
-----------------------

``signoff run --record`` on the unit from the project's checkout (8 threads,
beside the partition's release run and the four-state runs, 80 min) wrote
the figures of this layout into ``runs/signoff.csv`` (commit 26022c3):

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN eru (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The partition's ``--release`` run (4 threads, 38 min) repeated its figures:

.. code-block:: text

   SIGNOFF PASS rate_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The unit's ``--release`` run (8 threads, beside CI and the own checks,
62 min, DRC 3,744 s) failed on the DRC tool row alone, which every open row
does under ``--release``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 1436 s
   PASS  ir           3 of 3 items passed, 1569 s
   FAIL  drc          3 of 5 items passed, 3744 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL eru (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.4 (4f42dbb)
     - this build
   * - unit setup slack, sign-off (SS)
     - +12.5 ps
     - +18.3 ps
   * - unit hold slack, sign-off (FF)
     - +8.1 ps
     - +8.0 ps
   * - flat timing, SS (setup, hold)
     - +9.4 ps, +12.9 ps
     - +14.2 ps, +12.9 ps
   * - flat timing, FF (setup, hold)
     - +237.0 ps, +7.9 ps
     - +215.0 ps, +7.9 ps
   * - flat insertion delay, SS (FF)
     - 462.8 to 530.4 ps (319.3 to 373.8 ps)
     - 457.3 to 537.8 ps (313.0 to 382.3 ps)
   * - flat skew, SS (FF)
     - 67.6 ps (54.5 ps)
     - 80.5 ps (69.3 ps)
   * - unit clock pin slew, TT
     - 39.0 ps
     - 50.0 ps
   * - unit hold buffers (layout check)
     - 334
     - 324
   * - unit cells: synthesis, logic, placed
     - 29,258, 26,267, 32,831
     - 29,309, 26,297, 32,756
   * - SLVT share (partition, unit)
     - 3.53%, 8.08%
     - 3.53%, 7.60%
   * - power, sign-off (partition, unit)
     - 33.57 mW, none
     - 33.57 mW, 279.28 mW
   * - power at the register files' view energy (partition, unit)
     - 23.13 mW, none
     - 23.13 mW, 195.76 mW
   * - IR drop, unit
     - none
     - VDD_RE 0.66%, VSS 0.73%, VDD_AON 1.31%
   * - DRC markers on the register file pins (tool row)
     - 834 M4.S.2, 598 M4.W.5
     - 818 M4.S.2, 570 M4.W.5

The partition's figures are those of release 1.4. The unit's skew grew by
12.9 ps at SS and stays within the 100 ps limit. The view comparison and the
hand-off check pass at SS and FF. Over the hand-off check's tables, the
unit's model and flat timing differ by at most 2.6 ps at SS and 1.8 ps at
FF.

The global-route congestion, the cell density and the VDD_AON drop of this
build are in ``images/eru_congestion_release_1_5.png``,
``images/eru_density_release_1_5.png`` and
``images/eru_ir_VDD_AON_release_1_5.png`` (``make maps``). No gcell is over
100%, and the spine carries most of the demand. The worst VDD_AON drop lies
in the east margin beside partition 7, at (565.7, 51.6) um.

What is open
------------

* The DRC tool row ``eru:drc:rule/M4.*`` is unchanged, so the unit is not
  signed off and its ``--release`` run fails on that row.
* The power baseline (``scripts/power_baseline/run.sh``) was not run on this
  build.
* The unit's Verilator scan bench now builds on one job; the race that it
  avoids was seen once in three builds of that bench.
