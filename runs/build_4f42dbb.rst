Build of commit 4f42dbb
=======================

The layout of this build is release 1.4. It is not signed off: the unit
fails sign-off's gate-level runs and the power, IR, goal and record items
behind them, all as tool rows (see Sign-off), and DRC stays open on its
tool row.

Commit 4f42dbb mends the ring node. Call RE0 the first ``ring_clk`` edge
that samples ``ring_rst_n`` high. The ring side's reset synchronizer holds
the ring side in reset at RE0 and RE1, and the reset ends at RE2. The ring
input registers (``in_data``, ``in_frame``) had no reset, so a frame bit
sampled at RE1 stayed in ``in_frame``, and the frame logic, leaving reset at
RE2, counted it as the first byte of a five-byte run. A frame starting at
RE1 was then executed, while one starting at RE0 was discarded, because its
first two bytes fell into the reset. ``in_frame`` is now cleared while the
ring side's synchronized reset is asserted, so both frames are seen short
and discarded, and one starting at RE2 is accepted. ``in_data`` reaches the
frame store only through ``in_frame`` and keeps no reset. The other input
registers of the unit were read for the same fault. The power sequencer's
pin registers carry ``power_down_req`` and ``power_good``, levels that the
system holds, the partition's link inputs already clear their valid bit in
reset, and ``cell_ready`` enters no register. None was changed.

The testbench's ``reset_ring`` run sends a write after a minimum-length ring
reset, with its first byte sampled 0 to 3 edges after RE0, and requires the
first two discarded with nothing written and the last two answered done.
Before the change (commit 50d2693's RTL) it failed:

.. code-block:: text

   ring reset release, delay 0: discarded, register 11
   ring reset release, delay 1:  answered, register 51
   BENCH FAIL: write starting 1 ring edges after the release of ring_rst_n:  answered, register 51

and with it:

.. code-block:: text

   ring reset release, delay 0: discarded, register 11
   ring reset release, delay 1: discarded, register 11
   ring reset release, delay 2:  answered, register 52
   ring reset release, delay 3:  answered, register 53

All 16 bench runs of the unit pass, and so do coverage and mutants (lock,
design, bench, coverage and mutants in one ``signoff run``, 13.5 min on 4
threads). Mutants 10, 19, 20 and 97 survive, as at earlier commits.

The build
---------

One clone of commit 4f42dbb, with an empty build folder, was built by
``make -j2 signoff`` from 20:43, on a host whose processor runs at 2.0 GHz.
Every stage took about 2.6 times as long as in the build of commit 50d2693:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - build of 50d2693
     - this build
   * - partition, synthesis to its views
     - about 32 min
     - 82 min (detailed route 48 min of its 60-minute limit)
   * - unit, synthesis through global route
     - not recorded alone
     - 63 min (global route 42.3 min)
   * - unit, detailed route
     - 29.9 min
     - 98.9 min (5,936.8 s) of its two-hour limit

The partition passed sign-off in the make, and then ``--record`` and
``--release`` from the project's checkout at commit f1a68b9 (the same
partition inputs, with the documents of the next commit), each in 23 min on
6 threads beside the unit's flow:

.. code-block:: text

   SIGNOFF PASS rate_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   --record:  SIGNOFF PASS rate_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release: SIGNOFF PASS rate_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=34562 core_area_um2=16016 cell_area_um2=5002.5 power_mw=33.566
            setup_slack_ns=0.014167 hold_slack_ns=0.007908 power_at_view_mw=23.126

These are the figures of the build of commit 50d2693 to the last digit, and
the record run left ``runs/signoff.csv`` unchanged.

The unit's global route ended with no overflow (432,347 um of wire), and
its detailed route with no router violations (10,565 after the first
iteration, then 1,327, 748, 14, 4, 4 and 0). The ECO stage read the routed
database at SS and FF:

.. code-block:: text

   before, on the extraction of 9_route.odb
     corner   setup WNS (ps)   setup misses  hold WNS (ps)    hold misses
     SS                  9.8              1           26.2              0
     FF                220.9              0            5.4             32
   new cells:
     HB4xp67_ASAP7_75t_R              32

The build of commit 50d2693 had read +5.4 ps at SS and +4.3 ps of hold at
FF with 38 misses at the same point. The ECO route took 53.6 min (3,216.7 s)
of its one-hour limit and ended with no router violations (53, 3, 3, 0),
and the ECO report then read:

.. code-block:: text

   after, on the extraction of 9_eco.odb
     corner   setup WNS (ps)   setup misses  hold WNS (ps)    hold misses
     SS                 13.1              0           28.9              0
     FF                220.9              0            8.1              0
     slew and capacitance violators: 0

The final stage, the GDS and the views at SS, TT and FF followed (1.7, 0.3
and 12.4 min).

This build ran with the limits of commit 4f42dbb (one hour a stage, two
hours for the unit's detailed route). Commit 3eddd76 raises them to two and
four hours, so that a build on this host is not stopped by a limit that was
set on a faster one.

Sign-off
--------

The build was stopped at the start of the unit's sign-off run. The clone
was then moved to commit 28f66bf, which changes only the stage time limits,
documents and run records, and ``make -j2 signoff`` was run again in the
same build folder. The GDS stage of both levels ran again, since its inputs
include ``flow/make/common.mk``, which commit 3eddd76 changed, and every
other stage was found up to date. The make then ran both sign-off runs and
the own checks. It took 88 min and exited 2:

.. code-block:: text

   SIGNOFF PASS rate_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL eru (not signed off): 23 passed; failed: gatesim, power, ir, goals, record; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

   FAIL  gatesim      12 of 24 items passed, 1154 s
         fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: ring answer 8000e70000 does not echo the request to 100 (test workload, unit cycle 171, time 260371)
         fail final/test=reset_core: fails from seed1, seed2, seed3, ones: BENCH FAIL: ring answer 8017880000 does not echo the request to 117 ...
         (and the ten other runs, each on its first ring access)
   ERROR power        0 of 1 items passed, 664 s
         error run: the workload test=workload fails on the final netlist: BENCH FAIL: ring answer 8000e70000 ...
   ERROR ir           0 of 1 items passed, 664 s
   OPEN  drc          3 of 5 items passed, 4572 s
         fail rule/M4.S.2: 834 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
         fail rule/M4.W.5: 598 of 'Min. horizontal width of M4 : 44nm' ... [open: tool: ...]
   ERROR goals        2 of 3 items passed, 0 s
         error power_at_view_mw: this run measured no figure power_mw; ...
   FAIL  record       14 of 15 items passed, 0 s
         fail measured: 2 recorded figures were not measured: power_at_view_mw, power_mw
   figures: bench_rates_per_interval=4096 synth_cells=29258 die_area_um2=1.613e+05 cell_area_um2=5301.8
            setup_slack_ns=0.012464 hold_slack_ns=0.008108 timed_endpoints=68052

   own checks: 26 of 26 pass; macro-pin-drc-unit, macro-pin-drc-fault and handoff-check-fault pass

The partition's run repeated its earlier figures. The make also built the
hand-off views of both levels, whose ``MANIFEST.txt`` names commit 28f66bf,
and the hand-off check passed at SS and FF (the unit's model within 1.8 ps of
flat timing). In the unit's run, slack,
clocks, electrical, routing, LVS, equiv, rtl, crossings, grid, bench,
coverage and mutants pass. The DRC tool row was tried again and reads the
same 834 M4.S.2 and 598 M4.W.5 markers as release 1.3, all on the register
files' LEF pins.

Every gate-level run fails on the final netlist and passes on the
synthesized one. The RTL runs pass, and sign-off's equiv and rtl checks
prove the final netlist equal to the synthesized netlist and to the RTL.
The answer ``80 00 e7 00 00`` to the request ``00 81 00 e7 00`` is what the
node sends for the frame ``81 00 e7 00 00``, a forwarded frame whose hop count
is decremented: the node took the frame one byte late. The cause is in the
simulation. The testbench's ring master changes ``ring_in_frame`` and
``ring_in_data`` by nonblocking assignment at the ``ring_clk`` edge that
samples them, inside tasks called from an initial block. Verilator runs those
assignments as blocking ones (the build log has 32 INITIALDLY warnings), so
each register that samples a ring input at that edge takes the old or the new
value depending on the order in which Verilator evaluates it. Prints added to
a copy of sign-off's flattened final netlist (``flat.sv`` of the activity
run) showed the order:

.. code-block:: text

   time (ns)  ring_in_frame  ring_in_data  in_frame takes  in_data[0] takes
   110        0 -> 1         00            0 (old)          0
   120        1              00 -> 81      1                1 (new)
   160        1 -> 0         00            1 (old)          0

The ``in_data`` registers, fed straight from the port, take the new byte,
while ``in_frame``, fed through the AND with the ring side's reset and the
scan mux, takes the old frame bit. Before commit 4f42dbb both registers were
fed straight from their ports, and the build of commit 50d2693 passed these
runs. In the RTL both are assigned inside ``always_ff`` blocks, and the RTL
runs pass.

A copy of the testbench whose ring master changes the ring inputs 1 ns after
the edge (``ring_send`` and the write in ``reset_core``) was built in the
same way on that netlist: all 12 runs passed from the first random start,
and the workload printed ``FIGURE rates_per_interval 4096``. The same copy
passed all its runs on the RTL. Neither copy is in the project, because the
testbench is the locked one. The own four-state runs ``reset-unit`` and
``clamp``, which make ring accesses on the final netlist in Icarus with the
ring inputs changed at the falling ring edge, pass.

The rows ``eru:gatesim:final/*``, ``eru:power:run``, ``eru:ir:run``,
``eru:goals:power_at_view_mw`` and ``eru:record:measured`` were added to
``signoff/pending`` as tool rows. The power and IR runs take their
activity from the failing workload run, so the unit of this build has no
sign-off power or IR-drop figure, and no own check gives one.

Record run
----------

``signoff run --record`` ran on the unit from the project's checkout, with
``--only`` on the checks that give the recorded figures, except power and
goals (lock, design, bench, size, placement, routing, slack, sdc,
constrained, exceptions and record), beside the make's unit run and after
a first attempt with power had been stopped by a memory guard at 6 GB free.
It took 60 min on 3 threads:

.. code-block:: text

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL eru (not signed off): 10 passed; not applicable: record; not run: coverage, ...

Its figures replaced those of the build of commit 50d2693 in
``runs/signoff.csv`` (setup slack 0.017977 to 0.012464 ns, hold 0.008002 to
0.008108 ns, 29,336 to 29,258 synthesized cells). ``power_mw`` and
``power_at_view_mw`` keep that build's values, because this layout has
none.

Release run
-----------

``signoff run --release`` then ran on the unit from the project's checkout
with the new pending rows, on 8 threads beside CI, in 69 min (DRC 4,135 s):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  gatesim      12 of 24 items passed, 764 s
   ERROR power        0 of 1 items passed, 640 s
   ERROR ir           0 of 1 items passed, 640 s
   FAIL  drc          3 of 5 items passed, 4135 s
   ERROR goals        2 of 3 items passed, 0 s
   FAIL  record       14 of 15 items passed, 0 s
   SIGNOFF FAIL eru (not signed off): 24 passed; failed: gatesim, power, ir, drc, goals, record; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` every open row fails, and these are exactly the rows of
``signoff/pending``; the lock passes with the rest.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 (6b42e0f)
     - this build
   * - unit setup slack, sign-off (SS)
     - +26.6 ps
     - +12.5 ps
   * - unit hold slack, sign-off (FF)
     - +8.1 ps
     - +8.1 ps
   * - flat timing, SS (setup, hold)
     - +10.9 ps, +13.1 ps
     - +9.4 ps, +12.9 ps
   * - flat timing, FF (setup, hold)
     - +198.3 ps, +7.6 ps
     - +237.0 ps, +7.9 ps
   * - flat insertion delay, SS (FF)
     - 457.0 to 521.4 ps (314.0 to 369.4 ps)
     - 462.8 to 530.4 ps (319.3 to 373.8 ps)
   * - flat skew, SS (FF)
     - 64.4 ps (55.4 ps)
     - 67.6 ps (54.5 ps)
   * - unit hold buffers (layout check)
     - 856
     - 334
   * - unit cells: synthesis, logic, placed
     - 29,336, 26,332, 33,301
     - 29,258, 26,267, 32,831
   * - SLVT share (partition, unit)
     - 3.39%, 8.29%
     - 3.53%, 8.08%
   * - partition setup and hold, sign-off
     - +10.9 ps, +7.6 ps
     - +14.2 ps, +7.9 ps
   * - power, sign-off (partition, unit)
     - 33.56 mW, 279.25 mW
     - 33.57 mW, none
   * - IR drop, unit
     - VDD_RE 0.66%, VSS 0.77%, VDD_AON 1.39%
     - none
   * - view comparison, hand-off check
     - pass
     - no row kinder at SS or FF; unit model within 1.8 ps of flat timing
   * - DRC markers on the register file pins (tool row)
     - 834 M4.S.2, 598 M4.W.5
     - 834 M4.S.2, 598 M4.W.5

The unit's global-route congestion and its cell density are in
``images/eru_congestion_release_1_4.png`` and
``images/eru_density_release_1_4.png`` (``make maps``' scripts on this
build). No gcell is over 100%; the spine carries most of the demand.

What is open
------------

* The gate-level runs of the unit's final netlist, and with them its power,
  IR, power goal and record, fail in sign-off because of the testbench's
  ring master and Verilator's order (the tool rows above). The unit of this
  build therefore has no sign-off power or IR-drop figure.
* The DRC tool row ``eru:drc:rule/M4.*`` is unchanged.
* The power baseline (``scripts/power_baseline/run.sh``) reads sign-off's
  power results and was not run, since there are none.
* The unit's ``--release`` run fails on the same rows.
* At this host's stage times a clean ``make -j2 signoff`` takes about seven
  hours: 5.5 hours to the unit's views and 76 min for the unit's sign-off
  run (DRC 76 min of it, beside the other checks).
