Release 1.1
===========

Release 1.1 is commit 8ca2043. Its flow is that of commit 36d794e; 8ca2043
removes the pending row that 36d794e closed. The partition is signed off.
The unit is not: its ``--release`` run passes every check but DRC, whose
markers all lie on the register files' LEF pins (the tool row
``eru:drc:rule/M4.*`` of ``signoff/pending``). Every own check passes.

How it was built
----------------

One folder, started empty, built the release at five commits in turn; each
stage ran at a commit whose inputs it shares with 36d794e, since make
redoes a stage when the content of its inputs changes.

1. Commit 0a1efe2 was cloned into an empty folder with an empty build
   folder, and ``make -j2 signoff`` built the partition from synthesis to
   its timing views (35.2 min). The unit's global route stopped on
   GRT-0228 with that commit's trunk rule (`clock nets through the ECO
   route <eco_clock_nets.rst>`_).
2. At commit 1830a27, which sets the trunk rule back and holds the clock
   nets in the ECO route, ``make -j2 signoff`` built the unit from synthesis
   through its detailed route. Its ECO stage was stopped by hand during its
   route, since that commit's comparison of the held nets' encodings had
   failed on run B's layout (19 nets).
3. At commit 8d9d250 the ECO stage ran again and failed on the geometric
   comparison, which placed patch rectangles by the encoding (11 nets).
4. At commit 6c1784b the ECO stage ran again and failed on the same 11
   nets, which the router had rerouted though they were ``FIXED``.
5. At commit 36d794e, which routes those nets without their rule, the ECO
   stage ran again (all 300 held nets kept, 0 router violations), then the
   final stage, GDS, views, hand-off views, both sign-off runs and every own
   check. The unit's sign-off run read the one item that 36d794e closes,
   the pending routing row, as a fail ("nothing fails under the pending
   row ...: remove the row"); commit 8ca2043 removes it.

The partition's stage inputs are the same at all five commits, and the
unit's stages up to its detailed route the same at the last four; the
partition's sign-off run ran in each ``make signoff`` and passed each time.
``signoff run --release`` ran from the project's checkout with that build
folder, so that the lock was compared: on the partition at commit 8d9d250,
whose partition files and sign-off configuration are those of 8ca2043, and
on the unit at commit 8ca2043, beside the unit's run of ``make signoff``.
``signoff run --record`` then ran on both levels at 8ca2043 and wrote
``runs/signoff.csv`` (partition ``SIGNOFF PASS``, 13 figures, the same
values as the fifth pass's; unit ``SIGNOFF OPEN`` on the DRC tool row, 14
figures).

.. list-table:: Time each level took
   :header-rows: 1

   * - level
     - threads
     - flow
     - sign-off run
   * - ``rate_partition``
     - 8
     - 35.2 min, synthesis to its timing views
     - 7.3 min with ``--release``, beside the unit's ECO stage
   * - ``eru``
     - 6
     - 86.1 min on the last path: 55.3 min synthesis to detailed route (global route 11.5 min, detailed route 34.1 min), 21.9 min ECO stage (20.1 min its route), 1.1 min final, 7.6 min views; the two failed ECO attempts took 24.9 and 23.3 min more, and the stopped one 2.2 min and part of its route
     - 43.1 min in ``make signoff`` (DRC, its longest check, 2,587 s); 40.9 min with ``--release`` (DRC 2,469 s), started 16 min after it, the two side by side

Verdicts
--------

.. code-block:: text

   make signoff (36d794e):         SIGNOFF PASS rate_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   make signoff (36d794e):         SIGNOFF FAIL eru (not signed off): 27 passed; failed: routing; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff run --release (8d9d250): SIGNOFF PASS rate_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff run --release (8ca2043): SIGNOFF FAIL eru (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

   FAIL  routing      5 of 6 items passed, 785 s      (make signoff, 36d794e)
         fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row eru:routing:rules/Metal_Spacing/M6: remove the row
   PASS  routing      5 of 5 items passed, 602 s      (--release, 8ca2043)
   FAIL  drc          3 of 5 items passed, 2469 s     (--release, 8ca2043)
         fail rule/M4.S.2: 846 of 'Min. horizontal spacing between M4 : 40nm' at (221.32, 276.24) in eru, ...
         fail rule/M4.W.5: 570 of 'Min. horizontal width of M4 : 44nm' at (221.37, 276.10) in eru, ...
         note: the deck ran on 331 of the die's 1653 windows; --seed draws others

In ``make signoff`` the DRC row reads OPEN (on the pending list); under
``--release`` nothing may be open, so the same row fails. Own checks of
``make signoff``: all 21 of the first group pass (layout targets and their
faults, four-state reset and clamp with their faults, scan shift at both
levels and its fault, the unit's UPF check, flat timing at SS and FF and its
fault, view comparison and its fault, hand-off check), and so do the three
after the unit's run (``macro-pin-drc-unit``, ``macro-pin-drc-fault``,
``handoff-check-fault``).

Figures
-------

Every figure of the README's table of targets comes from this run, and is
repeated here. The unit's sign-off figures are those of its run in ``make
signoff`` (commit 36d794e), on the same layout as the ``--release`` run.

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
     - SS +17.2 and +14.4 ps, FF +211.0 and +4.6 ps
   * - flat insertion and skew
     -
     - SS 456.2 to 533.6 ps and 77.4 ps, FF 318.0 to 376.0 ps and 58.0 ps
   * - partition pins, SS (trunk report)
     -
     - 297.8 to 312.4 ps
   * - partition pin to its sinks, SS
     - 152.0 to 211.3 ps, mean 187.8 ps
     -
   * - clock pin slew, TT
     - 51.3 ps
     - 38.2 ps
   * - cells
     - 34,135 after synthesis, 36,132 routed
     - 29,336 after synthesis, 26,332 logic, 37,776 placed
   * - utilization, area
     - 52.95% (core 130.95 x 121.5 um)
     - die 567.97 x 283.99 um, 161,296 um2 (goal at most 161,500)
   * - SLVT share
     - 3.32%
     - 7.94%
   * - IR drop
     - VDD 0.30%, VSS 0.53% (limit 0.6%)
     - VDD_RE 1.21%, VSS 1.13%, VDD_AON 1.60% (limit 1.8%)
   * - power, peak workload, SS
     - 61.8 mW
     - 504.9 mW
   * - channels, spine
     -
     - 9.906 to 9.954 um, empty of cells; 28.89 um
   * - DRC, routing, LVS
     - clean, clean, clean
     - 846 M4.S.2 and 570 M4.W.5 on the macros' pins (tool row); routing clean; LVS clean
   * - ECO stage, unit
     -
     - 392 HB4xp67 hold buffers and one BUFx4, setup repair; 300 clock nets held, none moved; router 249, 5, 3, 0 violations
   * - view comparison
     -
     - no pin class kinder than flat at SS or FF (closest: ``rst_n`` hold at SS, 4.1 ps harsher)
   * - hand-off check, model minus flat
     -
     - SS: input setup -2.0, input hold +1.9, outputs -8.5, insertion +2.2 and +0.6 ps; FF: -1.3, +1.5, -12.6, +0.0 and +0.4 ps
   * - scan chains, four-state, clamp
     - 4 of 4 chains; reset passes
     - 37 of 37 chains; reset and clamp pass

The pictures of this release: the unit's cell density with the partitions
and pins (``images/eru_density_release_1_1.png``), its global-route
congestion (``images/eru_congestion_release_1_1.png``, 0 of 496,008 gcells
over capacity), its ``VDD_AON`` drop (``images/eru_ir_VDD_AON_release_1_1.png``),
and the partition with its macros, cell density and pin sides
(``images/rate_partition_density_release_1_1.png``), all drawn by ``make
maps`` from the release folder.

.. image:: images/eru_density_release_1_1.png
   :width: 560

.. image:: images/rate_partition_density_release_1_1.png
   :width: 400

Open
----

* ``eru:drc:rule/M4.*`` (tool row): the markers on the register files' LEF
  pins, with ``macro-pin-drc-unit`` standing in (passes, and its fault run
  is rejected). The unit's ``--release`` run fails on it.
* The router does not hold the LEF's 72 nm beside the trunk's wide wires
  against other nets (`clock nets through the ECO route
  <eco_clock_nets.rst>`_); in this release sign-off's routing check finds
  no such place.
* ``make signoff`` of this release reads ``SIGNOFF FAIL eru`` because its
  routing check failed on the pending row that the run itself closed; the
  row was removed at 8ca2043, and the ``--release`` run there passes routing.
* The mutant and bench figures of the README come from the bench record
  (commit c92cdd6); the sign-off runs here ran the benches, coverage and
  mutants again and passed them.
