Release 1.0
===========

Release 1.0 is commit 312059d. The partition is signed off. The unit is not: every check
of its sign-off run passes but DRC, whose markers all lie on the register
files' LEF pins (the tool row ``eru:drc:rule/M4.*`` of ``signoff/pending``).

How it was built
----------------

The checkout of commit 13bb157 was cloned into an empty folder with an empty
build folder, and ``make -j2 signoff`` built both levels from synthesis
(`fourth full pass <fourth_pass.rst>`_). That run found the unit's flat skew
at 117.4 ps, and the fix (commit da5ebb0) changes the unit's global route
stage only. The same folder was brought to commit 312059d and ``make -j2
signoff`` ran again: make rebuilt the unit from its global route stage, since
every earlier stage and the partition's whole flow have the same inputs at
both commits, then the hand-off views, both sign-off runs and every own
check. More exactly, ``make -j2 signoff`` was started at commit da5ebb0, and
while the unit routed the folder was brought to 312059d, which changes the
hand-off SDC writer, the pending rows and the sign-off recipe and no stage
that had run; the make that was running kept the recipes of da5ebb0, and the
hand-off SDC and both sign-off runs read the files of 312059d. ``signoff run
--release`` then ran on both levels from that folder, beside the unit's run
of ``make signoff``. That folder has no locked limits beside it, so
the lock check reads N/A there; the project's copies of the locked limits
pass ``signoff lock`` in the project's own checkout.

.. list-table:: Time each level took
   :header-rows: 1

   * - level
     - threads
     - flow
     - sign-off run
   * - ``rate_partition``
     - 8
     - 34 min, synthesis to its timing views
     - 8.9 min in ``make signoff`` (its longest check), 13.2 min with ``--release`` beside the unit's flow
   * - ``eru``
     - 6
     - 121 min: 9.6 min to the tree and its repair, 12.2 min global route, 35.7 min detailed route, 1.9 min ECO, 50.7 min ECO route (two attempts, the first stopped on DRT-1231 as the stage allows), 1.3 min final, 9.3 min views
     - 47.7 min in ``make signoff`` (DRC, its longest check), 48.0 min with ``--release``, the two side by side

Verdicts
--------

.. code-block:: text

   make signoff:           SIGNOFF PASS rate_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   make signoff:           SIGNOFF OPEN eru (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff run --release:  SIGNOFF PASS rate_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   signoff run --release:  SIGNOFF FAIL eru (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults

   OPEN  drc          3 of 5 items passed, 2863 s
         fail rule/M4.S.2: 846 of 'Min. horizontal spacing between M4 : 40nm' at (221.32, 277.82) in eru, ...
         fail rule/M4.W.5: 570 of 'Min. horizontal width of M4 : 44nm' at (221.37, 276.10) in eru, ...
         note: the deck ran on 331 of the die's 1653 windows; --seed draws others

Own checks of ``make signoff``: every one passes but ``handoff-check``
(``boundary-SS``: input hold up to 5.8 ps kinder in the unit's model than in
flat timing, against 4 ps). ``macro-pin-drc-unit`` finds every DRC marker on
a register file pin, and every fault run (layout, reset, clamp, scan, flat
timing, view comparison, macro-pin DRC, hand-off check) is rejected as it
must be.

Figures
-------

Every figure of the README's table of targets comes from this run, and is
repeated here.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - unit
   * - setup, SS (every mode)
     - +17.2 ps
     - +9.7 ps (with the partitions as views)
   * - hold, FF
     - +4.6 ps
     - +18.9 ps
   * - flat across both levels, setup and hold
     - 
     - SS +17.2 and +14.4 ps, FF +213.9 and +4.6 ps
   * - flat insertion and skew
     - 
     - SS 463.1 to 550.4 ps and 87.3 ps, FF 323.8 to 392.0 ps and 68.3 ps
   * - partition pins, SS (trunk report)
     - 
     - 304.6 to 329.1 ps
   * - partition pin to its sinks, SS
     - 152.0 to 211.3 ps, mean 187.8 ps
     - 
   * - clock pin slew, TT
     - 51.3 ps
     - 39.5 ps
   * - cells
     - 34,135 after synthesis, 36,132 routed
     - 29,336 after synthesis, 26,332 logic, 37,914 placed
   * - utilization, area
     - 52.95% (core 130.95 x 121.5 um)
     - die 567.97 x 283.99 um, 161,296 um2 (goal at most 161,500)
   * - SLVT share
     - 3.32%
     - 7.92%
   * - IR drop
     - VDD 0.30%, VSS 0.53% (limit 0.6%)
     - VDD_RE 1.21%, VSS 1.13%, VDD_AON 1.61% (limit 1.8%)
   * - power, peak workload, SS
     - 61.8 mW
     - 504.9 mW
   * - channels, spine
     - 
     - 9.906 to 9.954 um, empty of cells; 28.89 um
   * - DRC, LVS
     - clean, clean
     - 846 M4.S.2 and 570 M4.W.5 on the macros' pins (tool row), LVS clean
   * - view comparison
     - 
     - no pin class kinder than flat at SS or FF
   * - scan chains, four-state, clamp
     - 4 of 4 chains; reset passes
     - 37 of 37 chains; reset and clamp pass

Open
----

* ``eru:drc:rule/M4.*`` (tool row): the markers on the register files' LEF
  pins, with ``macro-pin-drc-unit`` standing in. The unit's ``--release``
  run fails on it.
* ``handoff_check``: 5.8 ps of input hold at SS against a tolerance of 4 ps.
* The mutant and bench figures of the README come from the bench record
  (commit c92cdd6); the sign-off runs here ran the benches, coverage and
  mutants again and passed them.
