Release 1.2
===========

Release 1.2 is commit 3ddd22c. One clone of that commit, with an empty build
folder, was built by ``make -j2 signoff`` from synthesis to the last check,
every stage at that one commit. Its design inputs are those of release 1.1
(commit 8ca2043, flow of 36d794e), and it gives the same layouts and the
same figures. The partition is signed off (``SIGNOFF PASS rate_partition``,
also with ``--release`` and the lock compared). The unit reads ``SIGNOFF
OPEN eru``, open on the DRC tool row alone, and every own check passes.

How it was built
----------------

The clone's ``build`` was a link to an empty folder. ``make -j2 signoff``
built the partition from synthesis to its timing views in 37.2 min, and the
unit in 103.3 min of stage time, then the hand-off views, both sign-off runs
and the own checks.

That first invocation's unit sign-off run read ``SIGNOFF FAIL eru`` on its
routing check alone. The kernel's out-of-memory killer had stopped one of
the check's OpenROAD tile runs, because a ``signoff run --release`` of the
unit, started from the project's checkout with the same build folder, ran
beside it and took the memory (each tile run holds about 8 GB). The
``--release`` run lost its routing check the same way::

   ERROR routing      4 of 5 items passed, 925 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 93 STEP 3042 ;; see .../build/signoff/eru/routing/tile21-2.log
   SIGNOFF FAIL eru (not signed off): 27 passed; failed: routing; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

   kernel: Out of memory: Killed process 6301 (openroad.bin) total-vm:8159292kB, anon-rss:7743564kB

Both runs passed every other check and read DRC as in release 1.1, and all
24 own checks passed. ``make -j2 signoff`` was then run a second time in the
same folder at the same commit, with nothing else running. It rebuilt
nothing, since every stage's input stamps matched, and ran both sign-off
runs and every own check again (59.7 min). Its verdicts stand for this
release, and its unit run passed routing in 946 s.

``signoff run --release`` ran on the partition from the project's checkout
at 3ddd22c with the release build folder, so that the lock was compared, and
passed. ``signoff run --record`` then ran on both levels and wrote
``runs/signoff.csv`` again, with the same figures as release 1.1's
(partition ``SIGNOFF PASS``; unit ``SIGNOFF OPEN`` on the DRC tool row, with
the lock compared and passed, and routing passed in 755 s). The
unit's ``--release`` run was not repeated after the lost one, since under
``--release`` an open item fails and its verdict would be ``SIGNOFF FAIL``
on the DRC tool row in any case.

The hand-off netlists, LEF abstracts, timing views and mode SDCs of both
levels are byte for byte those of release 1.1, and the unit's SPEF differs
only in its date line. The pictures that
``make maps`` draws from this build's layouts (cell density of both levels,
the unit's congestion) are byte for byte release 1.1's, so this record
links those.

.. list-table:: Time each level took
   :header-rows: 1

   * - level
     - threads
     - flow
     - sign-off run
   * - ``rate_partition``
     - 8
     - 37.2 min, synthesis to its timing views
     - 8.5 min in the first invocation, 8.9 min in the second
   * - ``eru``
     - 6
     - 103.3 min of stage time: 63.8 min synthesis to detailed route (detailed route 41.6 min), 28.1 min ECO stage (25.6 min its route), 1.3 min final, 9.7 min views; slower than release 1.1's 86.1 min, since the partition's sign-off runs ran beside the routes
     - 50.5 min in the second invocation (DRC, its longest check, 3,011 s), beside the own checks

Verdicts
--------

.. code-block:: text

   make -j2 signoff, second invocation (3ddd22c), exit status 0:
   SIGNOFF PASS rate_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN eru (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

   signoff run --release (3ddd22c):
   SIGNOFF PASS rate_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   signoff run --record (3ddd22c):
   SIGNOFF PASS rate_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN eru (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

   OPEN  drc          3 of 5 items passed, 3011 s
         fail rule/M4.S.2: 846 of 'Min. horizontal spacing between M4 : 40nm' at (221.32, 276.24) in eru, ...
         fail rule/M4.W.5: 570 of 'Min. horizontal width of M4 : 44nm' at (221.37, 276.10) in eru, ...
         note: the deck ran on 331 of the die's 1653 windows; --seed draws others

The DRC tool row was run again with signoff 1.6d and reads the same 846
M4.S.2 and 570 M4.W.5 markers, all on the register files' LEF pins; the
own check ``macro-pin-drc-unit`` passes and its fault run is rejected. Own
checks of the second invocation: all 21 of the first group pass (layout
targets and their faults, four-state reset and clamp with their faults,
scan shift at both levels and its fault, the unit's UPF check, flat timing
at SS and FF and its fault, view comparison and its fault, hand-off check),
and so do the three after the unit's run (``macro-pin-drc-unit``,
``macro-pin-drc-fault``, ``handoff-check-fault``).

Figures
-------

Every figure equals release 1.1's, from the second invocation's runs and
the first's flow reports.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - unit
   * - setup, SS (every mode)
     - +17.2 ps
     - +12.2 ps (with the partitions as views)
   * - hold, FF
     - +4.6 ps
     - +15.6 ps
   * - flat across both levels, setup and hold
     -
     - SS +17.2 and +14.4 ps, FF +211.0 and +4.6 ps, in all four modes
   * - flat insertion and skew
     -
     - SS 456.2 to 533.6 ps and 77.4 ps, FF 318.0 to 376.0 ps and 58.0 ps
   * - partition pins, SS (trunk report)
     -
     - 297.8 to 312.4 ps
   * - clock pin slew, TT
     - 51.3 ps
     - 38.2 ps
   * - cells
     - 34,135 after synthesis, 36,132 placed
     - 29,336 after synthesis, 26,332 logic, 37,776 placed
   * - utilization, area
     - 52.95% (core 15,910 um2)
     - die 161,296 um2 (goal at most 161,500)
   * - IR drop (worst rail)
     - 0.53%
     - 1.60% (``VDD_AON``)
   * - power, peak workload, SS
     - 61.8 mW
     - 504.9 mW
   * - ECO stage, unit
     -
     - 392 HB4xp67 hold buffers and one BUFx4; 300 clock nets held, none moved
   * - view comparison
     -
     - 40 rows at SS and at FF, none kinder than flat
   * - hand-off check, model minus flat
     -
     - SS: input setup -2.0, input hold +1.9, outputs -8.5, insertion +2.2 and +0.6 ps; FF: -1.3, +1.5, -12.6, +0.0 and +0.4 ps

.. image:: images/eru_density_release_1_1.png
   :width: 560

Open
----

* ``eru:drc:rule/M4.*`` (tool row), as in release 1.1.
* The router does not hold the LEF's 72 nm beside the trunk's wide wires
  against other nets (`clock nets through the ECO route
  <eco_clock_nets.rst>`_); sign-off's routing check finds no such place here.
* The unit's sign-off run and a second one beside it do not fit in this
  machine's 48 GB together; run them one after the other.
