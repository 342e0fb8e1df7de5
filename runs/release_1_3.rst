Release 1.3
===========

Release 1.3 is commit 6b42e0f. It gates each register file's port clocks by
that port's enable, repairs the unit's scan inputs to a hold margin of their
own, keeps the register files at 1.5 mW in the power and IR runs, holds the
designed trunk runs free of other nets in the unit's global route, ends each
of the unit's chains on a register that reset sets, and gives the unit's east
margin a second VDD_AON strap. One clone of that commit, with an empty build
folder, was built by ``make -j2 signoff`` from synthesis to the last check,
and no other sign-off run of the unit ran beside it. The partition is signed
off (``SIGNOFF PASS rate_partition``, also in its ``--release`` run with the
lock compared). The unit reads ``SIGNOFF OPEN eru``, open on the DRC tool
row and on its record, which held release 1.2's figures until the record
run. Every one of the 26 own checks of ``make signoff`` passes. The figures that rest on the register file's typical-only view (power, IR
and the register files' paths) are estimates.

How it was built
----------------

The clone's ``build`` was a link to an empty folder. ``make -j2 signoff``
took 139.8 min (8,385.6 s) and exited 0. While the unit's flow ran,
``signoff run --record`` and then ``--release`` ran on the partition from the project's checkout at the
same commit with the same build folder, so that the lock was compared. After
the make, ``signoff run --record`` ran on the unit with ``--only`` on the
checks that give the recorded figures (lock, design, bench, size,
placement, routing, power, slack, sdc, constrained, exceptions, goals and
record), and then ``signoff run --release`` on the unit, each alone. ``make handoff``, run
after them in the clone, found every hand-off view built by the make, and
its ``MANIFEST.txt`` names commit 6b42e0f. ``runs/signoff.csv`` is the one
that those record runs wrote. The unit's record run read
``signoff/pending`` as committed, with the row ``eru:record:*`` that covered
the stale record; it wrote its 15 figures and then failed its record item
on that row, under which nothing failed any more. The row was removed before
the unit's ``--release`` run, and that is the only difference between the
``signoff/`` and ``runs/`` files that the ``--release`` run read and those
of commit 6b42e0f, besides ``runs/signoff.csv`` and the DRC row's text.

.. list-table:: Time each level took
   :header-rows: 1

   * - level
     - threads
     - flow
     - sign-off runs
   * - ``rate_partition``
     - 8
     - 29 min, synthesis to its timing views
     - 7 min in the make; 6.8 min with ``--record`` and 6.6 min with ``--release``, beside the unit's flow
   * - ``eru``
     - 6
     - 77.3 min of stage time: detailed route 30.4 min, ECO stage 19.6 min, views 6.5 min
     - 37 min in the make (DRC, its longest check, 2,122 s), beside the own checks; 13.8 min with ``--record`` and its ``--only`` list, and 36.1 min with ``--release`` (DRC 2,159 s)

Verdicts
--------

.. code-block:: text

   make -j2 signoff (6b42e0f), exit status 0:
   SIGNOFF PASS rate_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eru (not signed off): 27 passed; open: drc, record; not applicable: lock, frozen, antenna, rebuilt, faults

   OPEN  drc          3 of 5 items passed, 2122 s
         fail rule/M4.S.2: 834 of 'Min. horizontal spacing between M4 : 40nm' at (554.09, 274.37) in eru, ...
         fail rule/M4.W.5: 598 of 'Min. horizontal width of M4 : 44nm' at (554.09, 275.81) in eru, ...
         note: the deck ran on 331 of the die's 1653 windows; --seed draws others
   OPEN  record       12 of 16 items passed, 0 s
         fail power_mw: 279.25, recorded as 504.87 (within 10.1)

   own checks: 26 of 26 pass

   signoff run --record, partition (6b42e0f):
   SIGNOFF PASS rate_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run --release, partition (6b42e0f):
   SIGNOFF PASS rate_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run --record --only lock,design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals,record, unit (6b42e0f):
   SIGNOFF FAIL eru (not signed off): 12 passed; failed: record; not run: coverage, mutants, gatesim, ...
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row eru:record:*: remove the row
         note: 15 figures were written to runs/signoff.csv, not compared

   signoff run --release, unit (6b42e0f):
   SIGNOFF FAIL eru (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
   FAIL  drc          3 of 5 items passed, 2159 s
         fail rule/M4.S.2: 834 of 'Min. horizontal spacing between M4 : 40nm' at (554.09, 274.37) in eru, ...
         fail rule/M4.W.5: 598 of 'Min. horizontal width of M4 : 44nm' at (554.09, 275.81) in eru, ...
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

Under ``--release`` the open DRC tool row fails, and it is the unit's only
failing check: lock, record and goals pass with the rest.

Before and after
----------------

Release 1.2 is commit 3ddd22c (`release 1.2 <release_1_2.rst>`_, `power
recovery <power_recovery.rst>`_). Power is at SS on the sign-off workload,
and ``scripts/power_baseline/run.sh`` gave the groups of both columns from
each build's own sign-off results and layouts.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2 (3ddd22c)
     - release 1.3 (6b42e0f)
   * - partition power, sign-off ``power_mw``
     - 61.76 mW
     - 33.56 mW, of which 10.44 mW is the register files' peak-load addition
   * - partition power at the register files' view energy (goal at most 30.9 mW)
     - 61.76 mW
     - 23.12 mW
   * - unit power, sign-off ``power_mw``
     - 504.87 mW
     - 279.25 mW, of which 83.52 mW is the addition
   * - unit power at the register files' view energy (goal at most 252.4 mW)
     - 504.87 mW
     - 195.73 mW
   * - register-file clock pins, a partition
     - 53.62 mW (4.468 mW a copy)
     - 15.16 mW (meter A 0.557, meter B 0.773, demand memory 2.459 mW a copy)
   * - other groups, a partition: clock tree, registers, logic, hold and repair buffers, leakage
     - 1.95, 3.52, 0.51, 0.04, 0.22, 0.33 mW
     - 1.76, 3.52, 0.52, 0.03, 0.20, 0.35 mW
   * - unit's own cells: clock tree, registers, logic, hold and repair buffers, leakage
     - 3.18, 5.95, 0.36, 0.03, 0.64, 0.61 mW
     - 3.18, 5.95, 0.36, 0.03, 0.69, 0.57 mW
   * - ``rclk`` and ``wclk`` toggles a second
     - 1.661e9 on every pin
     - 1.61e8 to 1.38e9, two edges for each read or write of the workload (table below)
   * - partition cells (synthesis, final)
     - 34,135, 36,132
     - 34,562, 36,493
   * - unit's placed cells
     - 37,776
     - 33,301
   * - unit hold buffers (flow and ECO stage; goal at most 2,838)
     - 5,677: scan 5,168, link inputs 346, unit ports 44, other 119
     - 856: scan 307, link inputs 318, unit ports 75, other 156 (359 from the ECO stage)
   * - partition hold buffers
     - 1,693: scan 729, register-file paths 182, partition pins 768, other 14
     - 1,700: scan 656, register-file paths 278, partition pins 760, other 6
   * - partition setup (SS), hold (FF), sign-off
     - +17.2, +4.6 ps
     - +10.9, +7.6 ps
   * - unit setup (SS), hold (FF), sign-off
     - +12.2, +15.6 ps
     - +26.6, +8.1 ps
   * - flat setup, hold at SS; hold at FF
     - +17.2, +14.4; +4.6 ps
     - +10.9, +13.1; +7.6 ps
   * - flat insertion and skew, SS
     - 456.2 to 533.6 ps, 77.4 ps
     - 457.0 to 521.4 ps, 64.4 ps
   * - flat insertion and skew, FF
     - 318.0 to 376.0 ps, 58.0 ps
     - 314.0 to 369.4 ps, 55.4 ps
   * - partition clock pin to its sinks, SS (view session)
     - 152.0 to 211.3 ps, mean 187.8 ps
     - 158.8 to 201.6 ps, mean 181.1 ps; register-file clock pins 161.9 to 177.5 ps
   * - partition pins from the unit's clk (trunk report, SS)
     - 297.8 to 312.4 ps
     - 292.9 to 299.0 ps, every trunk net on its planned layers
   * - IR drop, partition VDD, VSS (limit 0.6%)
     - 0.53% worst rail
     - 0.19%, 0.27%
   * - IR drop, unit VDD_RE, VSS, VDD_AON (limit 1.8%)
     - 1.21%, 1.13%, 1.60%
     - 0.66%, 0.77%, 1.39%
   * - partition utilization, core
     - 52.95%, 130.95 x 121.5 um
     - 52.82%, 130.95 x 122.31 um
   * - die, spine
     - 161,296 um2, 28.89 um
     - 161,296 um2, 27.27 um
   * - clock pin slew at TT, partition and unit
     - 51.3, 38.2 ps
     - 42.6, 35.0 ps
   * - SLVT share, partition and unit
     - 3.32%, 7.94%
     - 3.39%, 8.29%
   * - unit DRC markers, all on the register files' LEF pins (tool row)
     - 846 M4.S.2, 570 M4.W.5
     - 834 M4.S.2, 598 M4.W.5

Each register file's clock pins toggle at twice its port's access rate on the
1.204 ns workload clock, where release 1.2 toggled every pin at 1.66113e9 a
second (power baseline on this build's partition workload):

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
addition of 0.87 mW for each register file (10.44 mW a partition, 83.52 mW
for the unit), which sign-off adds to ``power_mw`` and to its IR run. The
goals are set on the view energy (``power_at_view_mw``).

On the way
----------

The first build of release 1.3 (commit bc3b21a, `first build of release 1.3
<release_1_3_first_build.rst>`_) failed the unit's setup at ``scan_out[30]``
and its gate-level runs from all ones. Commits b85f472 and 1036e0a fixed
those, and a trial of 1036e0a's inputs then stopped at the unit's final
stage on the trunk plan check. Commit d09ccfa keeps the designed trunk runs'
gcells free of other nets in the global route (`unit repeatability
<unit_repeatability.rst>`_, section The trunk off its plan in the trial of
commit 1036e0a), and the trial's database, built again with it from the tree repair on,
passed the unit's final stage with every trunk net on its planned layers.

A clean clone of commit d09ccfa was then built by ``make -j2 signoff``
(8,456 s). Its partition was signed off and equals this release's partition
byte for byte in its final netlist, placed and final DEF, views and reports.
All 61 unit reports equal the trial's, and so do its final DEF, netlist and
SPEF (but for the SPEF header), although the trial ran from the tree repair
of another folder. The unit's run failed on two misses besides its record and
two pending rows that nothing failed under any more::

   SIGNOFF FAIL eru (not signed off): 24 passed; failed: gatesim, ir, slack; open: drc, record; ...
   FAIL  ir           2 of 3 items passed, 740 s
         fail drop/VDD_AON: 1.819 % (at most 1.8), 11.5 mV at u_cell_fifo.slot[1][166]$_DFFE_PP_ (566.649, 221.13)
   FAIL clamp
         FAIL cycle 58: scan_out unknown: 110x100000000000000000000000000000000

VDD_AON. About 1,900 cells of the output FIFO and the cell builder lay in
the 4.5 um east margin beside partitions 3 and 7, where the drop rose from
0.84% at the spine's east end to 1.82% at y = 221 um. That margin drew
VDD_AON along one M7 strap from the spine and the north band. Commit 6b42e0f
gives it VDD_AON, VSS and VDD_AON on M7 over the full height.

Clamp simulation. Chain 33 ended on ``u_ring_node.access_address[11]``, a
register that no reset clears, so ``scan_out[33]`` stayed unknown after the
reset. In build A of bc3b21a that chain had ended on a register with a
reset by chance. The unit's stitching now ends each chain on a register that
Yosys named ``$_SDFF*``, and the flow's chain check fails a chain that does
not; that check fails on d09ccfa's placed database::

   FAIL: chain 33 ends on u_ring_node.access_address\[11\]$_DFFE_PP_, which no reset sets

In this release the worst VDD_AON drop is 1.39% at the same register, and
every chain of the unit ends on a register that reset sets (chains 32 to 35
on link configuration registers of column bank 0, chain 36 on
``u_ring_node.ring_out_frame``). The partition equals d09ccfa's byte for
byte (final netlist, placed and final DEF, views and all 38 reports). The unit's hold buffers fell
from 1,026 in the first build of release 1.3 to 856, and its flat skew at SS
from 77.0 to 64.4 ps; these follow the new placement and were not traced to
one cause.

Pictures
--------

Cell density of the unit (``make maps`` on this build).

.. image:: images/eru_density_release_1_3.png
   :width: 560

VDD_AON drop of the unit, worst 1.39% in the east margin beside partition 3,
where the output FIFO's registers lie.

.. image:: images/eru_ir_VDD_AON_release_1_3.png
   :width: 560

Open
----

* The unit is not signed off: DRC stays open on the tool row
  ``eru:drc:rule/M4.*`` (834 M4.S.2 and 598 M4.W.5 markers, all on the
  register files' LEF pins inside the partitions; ``macro-pin-drc-unit``
  passes), so its ``--release`` run fails on that row.
* The views' hold margins by pin class
  were not written, and the largest class of the partition's hold buffers
  (760 on the partition pins' inputs) was not fixed at its cause. The unit's
  link inputs took 318 hold buffers.
* Unit cells other than port buffers still lie in the margins: 2,116 in the
  east margin, most of them beside partitions 3 and 7, and 743 in the north
  and south margins (counted on the final layout). Only the east margin's
  supply was made stronger.
* The unit's hold slack at FF is +8.1 ps, against +15.6 ps in release 1.2,
  since the scan inputs are repaired to 8 ps.
* Power, IR and the register files' paths rest on the register file's
  typical-only view and are estimates. The partitions' power at the unit is
  the partition's own workload eight times.
