Build of commit 4f42dbb
=======================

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
and 12.4 min). These are the flow's own figures. The build was stopped
early in the unit's sign-off run, so it has no sign-off verdict and no own
checks.

This build ran with the limits of commit 4f42dbb (one hour a stage, two
hours for the unit's detailed route). Commit 3eddd76 raises them to two and
four hours, so that a build on this host is not stopped by a limit that was
set on a faster one.

What is open
------------

* The unit of commit 4f42dbb reached its final layout, GDS and views, but
  its sign-off run, its own checks, the record and release runs, the
  hand-off, the maps and the power baseline did not finish or did not run.
  Its sign-off timing, flat timing, IR, power and hold buffer figures are
  therefore unknown, and the README keeps release 1.3 (commit 6b42e0f) with
  its figures.
* The ECO route took 53.6 of its 60 minutes under this build's limits.
* At this build's stage times, a clean ``make -j2 signoff`` takes about
  seven hours on this host: 5.5 hours to the unit's views, and the unit's
  sign-off run (about 37 min in earlier builds), 2.6 times as long. The
  record and release runs add more.
