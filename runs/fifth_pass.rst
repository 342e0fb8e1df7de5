Fifth pass
==========

This pass closed the one own check that release 1.0 left failing, the
hand-off check's input hold at SS, and the unit setup miss that its fix
brought out. It changed the timing views (commit 6eb8ebd) and the unit's ECO
stage (commit 15dd17e); the RTL, the floorplans and every other stage are
those of release 1.0.

How it was built
----------------

Neither run started from an empty build folder, so neither is a release run.

Run A, commit 6eb8ebd. The commit was cloned into an empty folder, and the
release 1.0 build folder's partition (``build/rate_partition``) was copied
into its build folder with its dates. The content stamps of every partition
stage but the view stage matched, so make reran the partition's three view
sessions only (their Liberty models differ from release 1.0 in the
capacitance lines alone). ``make -j2 signoff`` then built the unit from
synthesis, the hand-off views, both sign-off runs and every own check.

Run B, commit 15dd17e. The commit was cloned into another empty folder, and
run A's partition and unit build folders were copied into its build folder.
The ECO script is shared by both levels, so make reran the partition's ECO
stage (nothing to fix, as before), its final stage, GDS and views, whose
Liberty models are byte for byte those of run A, and the unit from its ECO
stage on. ``make -j2 signoff`` built the hand-off views, both sign-off runs
and every own check. ``signoff run --record`` and ``signoff run --release``
ran on both levels from the project's checkout with that build folder, so
that the lock was compared.

In run B the unit's sign-off run of ``make signoff`` was killed by the
kernel's out-of-memory killer during its DRC, after its other checks had
passed, because the ``--record`` run had been started beside it while the own
checks still ran. The ``--record`` run is the same sign-off run with the
figures written to ``runs/signoff.csv``, and it stands for the killed one
here: the unit's figures below are its figures. The two own checks that read
the unit run's markers (``macro-pin-drc-unit`` and ``macro-pin-drc-fault``)
failed in make for want of its report, and were run again by the same
command with ``--run`` pointing at the ``--record`` run's folder; both pass.

.. list-table:: Time each part took
   :header-rows: 1

   * - part
     - threads
     - time
   * - unit flow, run A (synthesis to views)
     - 6
     - 78.9 min
   * - unit flow, run B (ECO to views)
     - 6
     - 47.8 min, of which 33.0 min ECO route
   * - ``make -j2 signoff``
     - as make sets them
     - 2 h 7 min (run A), 1 h 46 min (run B)
   * - unit sign-off, ``--record``
     - the tool's default
     - 31.0 min
   * - partition sign-off, ``--record`` and ``--release``
     - the tool's default
     - 9.6 min and 12.6 min

Hand-off check: input hold
--------------------------

The unit's timing model gave the link inputs up to 5.8 ps more hold slack
than flat timing at SS in release 1.0. The partition's model gave each input
pin one capacitance, the net's late total, where the cells' Liberty gives a
range and a hold path takes its low end. The record `hand-off hold
<handoff_hold.rst>`_ traces it on ``link_dest[141]``. Both levels' models now
carry a capacitance range on every input pin.

.. list-table:: Unit model less flat timing, input to register hold, in ps (negative: the model is kinder)
   :header-rows: 1

   * - run
     - SS
     - FF
     - check
   * - release 1.0
     - -5.8 (``link_qdepth[329]``) to +1.3
     - -2.3 to +1.2
     - FAIL at SS (tolerance 4 ps)
   * - run A
     - -0.3 (``link_valid[20]``) to +1.8 (``scan_in[12]``)
     - -0.4 (``link_valid[20]``) to +1.5 (``scan_in[28]``)
     - PASS
   * - run B
     - -0.3 (``link_valid[20]``) to +1.7 (``scan_in[30]``)
     - -0.4 (``link_valid[20]``) to +1.5 (``scan_in[28]``)
     - PASS

Unit setup at the ECO stage
---------------------------

In run A the unit's sign-off failed on setup at SS in every mode but
``shift``::

    FAIL  slack        57 of 60 items passed, 302 s
            fail setup/func/SS: -0.001558 ns (at least 0), cell_ready to u_cell_fifo.cell_data[78]$_SDFFCE_PN0P_/D; 10 of 16946 endpoints miss, by 0.008223 ns in all

and flat timing read -6.0 ps on the same path (``flat-timing-SS``). The
flow's own timing of the routed unit read +1.45 ps there, so the ECO stage,
which acted on endpoints under zero, found nothing to fix and passed the
layout through, and the unit kept no margin at all. The input budget counts
from the latest register clock pin: 506.1 ps in the flow
(``u_cell_builder.rates[1][16]``), 509.1 ps in sign-off's timing
(``u_cell_fifo.slot[0][181]``) and 513.5 ps flat, where a partition's
register is the latest. In release 1.0 the same stage had found one endpoint
under zero, and its setup repair with the 10 ps margin had cleared the path.

The unit's ECO stage now counts an endpoint as a miss under the flow's
margins, 10 ps of setup and 20 ps of hold, as its global route does, and the
report's worst slack is now the worst over every path group (it had given
the first group's, the reset's ``max_delay`` paths). The partition's ECO
keeps margins of zero and is unchanged. Run B's ECO report::

    before, on the extraction of 9_route.odb
      corner   setup WNS (ps)   setup misses  hold WNS (ps)    hold misses
      SS                  1.4             39           42.4              0
      FF                195.8              0            6.3            614
      misses: endpoints under 10 ps of setup slack and under 20 ps of hold slack
    slew buffers: 0, setup repair: run, existing cells resized: 2
    new cells:
      HB4xp67_ASAP7_75t_R             612
    router violations at the end of each iteration: 373, 64, 56, 0
    after, on the extraction of 9_eco.odb
      SS                 10.2              0           44.6              0
      FF                198.8              0           19.5              5

Results
-------

At SS unless noted:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run A (6eb8ebd)
     - run B (15dd17e)
   * - partition sign-off
     - PASS, setup +17.2, hold +4.6 ps (FF)
     - PASS, the same layout
     - PASS, the same layout; ``--release`` PASS (28 passed, lock compared)
   * - unit sign-off, setup
     - +9.7 ps
     - -1.6 ps (``cell_ready``, 10 endpoints): FAIL
     - +12.7 ps
   * - unit sign-off, hold (FF)
     - +18.9 ps
     - +6.2 ps
     - +19.5 ps
   * - unit ECO hold buffers
     - 570
     - none (nothing under zero)
     - 612
   * - unit routing check
     - pass
     - pass
     - one M6 spacing marker at the trunk: FAIL (row ``eru:routing:rules/Metal_Spacing/M6``)
   * - unit DRC
     - 846 M4.S.2, 570 M4.W.5 (tool row)
     - the same
     - the same
   * - unit clock pin slew (TT)
     - 39.5 ps
     - 39.4 ps
     - 39.4 ps
   * - unit IR drop, ``VDD_RE``, ``VSS``, ``VDD_AON``
     - 1.21%, 1.13%, 1.61%
     - 1.60% worst rail
     - 1.21%, 1.13%, 1.60%
   * - unit power
     - 504.9 mW
     - 504.9 mW
     - 504.9 mW
   * - unit cells placed, SLVT share
     - 37,914, 7.92%
     - 37,357
     - 37,969, 7.84%
   * - flat setup, hold
     - +17.2, +14.4 ps; FF +213.9, +4.6 ps
     - -6.0 ps setup (``cell_ready``): FAIL
     - +17.2, +14.4 ps; FF +214.2, +4.6 ps
   * - flat insertion, skew
     - 463.1 to 550.4 ps, 87.3 ps; FF 323.8 to 392.0 ps, 68.3 ps
     - 466.2 to 555.3 ps, 89.1 ps; FF 326.9 to 396.4 ps, 69.5 ps
     - 466.2 to 555.3 ps, 89.2 ps; FF 327.2 to 396.4 ps, 69.2 ps
   * - partition clock pins (trunk report)
     - 304.6 to 329.1 ps
     - not read
     - 307.8 to 333.9 ps
   * - view comparison
     - no row kinder
     - no row kinder
     - no row kinder (40 rows at SS and at FF)
   * - hand-off check
     - FAIL (input hold -5.8 ps at SS)
     - PASS
     - PASS
   * - other own checks
     - pass
     - pass
     - pass

Verdicts of run B
-----------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - partition, ``make signoff``
     - ``SIGNOFF PASS rate_partition``: 27 passed (lock N/A in the cloned folder)
   * - partition, ``--record`` and ``--release`` (project checkout)
     - ``SIGNOFF PASS rate_partition``: 27 and 28 passed, lock compared and passed
   * - unit, ``make signoff``
     - killed for memory during DRC (see How it was built)
   * - unit, ``--record`` (project checkout)
     - ``SIGNOFF FAIL eru``: 27 passed; failed: routing; open: drc (tool row)
   * - unit, ``--release`` (project checkout, 27.2 min)
     - ``SIGNOFF FAIL eru``: 28 passed, lock included; failed: routing, drc

The routing row of ``signoff/pending`` was added after both unit runs, so
both read the routing check as failed, and no run has read the row yet.

Pictures
--------

Drawn by ``make maps`` (density and congestion) on run B's build folder.
The partition's layout is that of release 1.0, and its pictures are in the
`fourth full pass <fourth_pass.rst>`_.

.. image:: images/eru_density_fifth.png
   :width: 560

The unit of run B, with the partitions grey and the spine coloured by cell
density (29.0% of the row area).

.. image:: images/eru_congestion_fifth.png
   :width: 560

The unit's global-route congestion after repair, M2 to M7: no gcell over
100%, 12.3% overall. The global route is run A's, since run B started from
its routed layout. The IR-drop maps were not drawn; the figures are in the
table above.

Tool row retried
----------------

``signoff run --only drc`` with signoff 1.6d on the release 1.0 GDS of the
unit read the same 846 M4.S.2 and 570 M4.W.5 markers on the register files'
LEF pins, so the row stays open.

What was not checked
--------------------

* Neither run started from an empty build folder; a clean run of commit
  15dd17e was not made.
* The view comparison and the hand-off check ran at SS and FF in the
  functional mode only. Flat timing at TT was not run.
* The capacitance ranges were traced on one path (``link_dest[141]``) in
  ``sta``; the other arcs were judged by the hand-off check alone.
* The finer per-pin derate in the views was not written.
* Every figure on a path through a register file rests on its typical-only
  model under a 10% derate and is an estimate, and so is every figure of
  the unit's sign-off, which takes the partitions by their timing views.
