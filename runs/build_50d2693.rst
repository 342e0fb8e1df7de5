Build of commit 50d2693
=======================

Commit 50d2693 holds the changes made after release 1.3 (commit 6b42e0f):
the views' hold margins by pin class and the 20 ps hold budget of the
partition inputs that a unit register launches (ac6e991, 4f1286a, `hold
margins by pin class <hold_by_class.rst>`_), the unit's tap stage choice
(706321f), and a ``BUFx4f`` at each partition scan output's pin (50d2693).
One clone of that commit, with an empty build folder, was built by ``make
-j2 signoff`` alone, and the record and release runs followed. The session
ended while the unit's ``--release`` run was in its DRC check, so that run
gave no verdict, and the build folder was lost with the machine before the
maps, pictures and hand-off files were copied out. This build is therefore
not a release. The figures below come from the make's own reports and
sign-off runs, and from the record runs.

How it was built
----------------

``make -j2 signoff`` took 144.2 min (8,651.1 s) and exited 0. The
partition's flow took about 32 min of it and the unit's stages 83.8 min
(detailed route 29.9 min, ECO route 2.2 and 17.9 min, views 7.7 min). The
unit's ECO route met ``DRT-1231`` once and the flow's retry routed it again
with no router violations left.

.. code-block:: text

   make -j2 signoff (50d2693), exit status 0:
   SIGNOFF PASS rate_partition: 28 passed
   SIGNOFF OPEN eru: 28 passed; open: drc
   own checks: 26 of 26 pass

   signoff run --record, partition: PASS (394 s)
   signoff run --release, partition: SIGNOFF PASS rate_partition: 29 passed (398 s)
   signoff run --record --only lock,design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions,goals,record, unit:
   SIGNOFF PARTIAL eru: 12 passed; record N/A, 15 figures written (819 s)
   signoff run --release, unit: stopped by the end of the session, no verdict

The unit's DRC check found 834 M4.S.2 and 598 M4.W.5 markers, all on the
register files' LEF pins, as in release 1.3 (the tool row of
``signoff/pending``); ``macro-pin-drc-unit`` passed. ``runs/signoff.csv``
at the commit of this record is the one that these record runs wrote.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.3 (6b42e0f)
     - build of 50d2693
   * - partition setup and hold, sign-off
     - +10.9 ps, +7.6 ps
     - +14.2 ps, +7.9 ps
   * - partition cells, synthesis and placed
     - 34,562, 36,493
     - 34,562, 36,261
   * - partition utilization
     - 52.82%
     - 52.69%
   * - partition hold buffers (scan, register files, pins, other)
     - 1,700
     - 1,479 (655, 278, 541, 5)
   * - partition power at the view energy (goal 30.9 mW)
     - 23.12 mW
     - 23.13 mW (sign-off ``power_mw`` 33.57 mW)
   * - unit setup (SS) and hold (FF), sign-off
     - +26.6 ps, +8.1 ps
     - +18.0 ps, +8.0 ps
   * - unit hold buffers (goal at most 2,838)
     - 856
     - 346 (scan 207, unit ports 23, other 116, link inputs 0)
   * - unit power at the view energy (goal 252.4 mW)
     - 195.73 mW
     - 195.76 mW (sign-off ``power_mw`` 279.28 mW)
   * - unit IR drop, VDD_RE, VSS, VDD_AON
     - 0.66%, 0.77%, 1.39%
     - 0.66%, 0.69%, 1.38%
   * - flat timing at SS: setup, hold, insertion, skew
     - +10.9, +13.1, 457.0 to 521.4, 64.4 ps
     - +14.2, +12.9, 460.9 to 547.4, 86.5 ps
   * - flat timing at FF: setup, hold, skew
     - +198.3, +7.6, 55.4 ps
     - +212.2, +7.9, 72.2 ps
   * - partition pins from the trunk report (SS)
     - 292.9 to 299.0 ps
     - 295.4 to 303.0 ps
   * - view comparison
     - no class kinder
     - no class kinder; closest ``link`` hold at FF 2.32 ps and weight hold at SS 4.23 ps harsher

The unit's ECO stage took the design from +5.4 ps of setup at SS and +4.3
ps of hold at FF (38 misses) to +18.0 and +8.0 ps with 39 cells (38
``HB4xp67`` and one ``BUFx4`` for slew). Flat skew at SS grew from 64.4 to
86.5 ps against release 1.3, still within 100 ps. The partition scan
outputs' buffers lay within 1 um of their pins.

What was not done
-----------------

* The unit's ``--release`` run gave no verdict, and no release came of this
  build.
* ``make handoff`` and ``make maps`` ran in the clone (both exited 0), but
  their files, the layout pictures and the power baseline's tables were not
  copied into the project before the build folder was lost.
* Mutants at the unit left 10, 19, 20 and 97 alive, as at earlier commits.
