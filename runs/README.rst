Run records
===========

The function runs (benches, coverage, mutants) are recorded in
`benches <benches.rst>`_. Each row below is one run that reached the named
stage. Setup slack is at SS and hold slack at FF
unless noted, in ps; area is the core or die area in um2, as named. The
sign-off runs are recorded in `sign-off <signoff_first_pass.rst>`_ (first
pass), `second full pass <second_pass.rst>`_, `third full pass
<third_pass.rst>`_, `fourth full pass <fourth_pass.rst>`_, `release 1.0
<release_1_0.rst>`_, `fifth pass <fifth_pass.rst>`_, `release 1.1
<release_1_1.rst>`_ and `release 1.2 <release_1_2.rst>`_, the views for the
chip and their check in `hand-off views <handoff.rst>`_ and `hand-off hold
<handoff_hold.rst>`_, and the other studies in `views against flat timing
<views_against_flat.rst>`_, `ECO stage <eco_stage.rst>`_, `unit channels
<unit_channels.rst>`_, `clock nets through the ECO route
<eco_clock_nets.rst>`_, `CI time <ci_time.rst>`_, `unit repeatability
<unit_repeatability.rst>`_ and `power recovery <power_recovery.rst>`_
(the baseline of release 1.3), the first build of release 1.3 in
`first build of release 1.3 <release_1_3_first_build.rst>`_, release 1.3
in `release 1.3 <release_1_3.rst>`_, the build of the views' hold margins
by pin class in `hold margins by pin class <hold_by_class.rst>`_, and the
clean builds of commits 50d2693 and 4f42dbb in `build of commit 50d2693
<build_50d2693.rst>`_ and `build of commit 4f42dbb <build_4f42dbb.rst>`_
(release 1.4), and the unit's rebuild at commit a90bd45 in `build of commit
a90bd45 <build_a90bd45.rst>`_ (release 1.5).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `first synthesis <first_synthesis.rst>`_
     - rate_partition
     - synthesis, K = 8 and 6
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 4,370 (cells, K = 6)
   * - `partition placed <partition_placement.rst>`_
     - rate_partition
     - detailed placement
     - -6.2
     - -15.2
     - -7.7 (ideal clock)
     - not run
     - not run
     - 16,606 (core)
   * - `unit placed <unit_placement.rst>`_
     - eru
     - detailed placement (partition views from the placed partition)
     - +3.5 (estimate)
     - 0
     - +11.6 (ideal clock)
     - not run
     - not run
     - 167,707 (die)
   * - `partition full pass <partition_full_pass.rst>`_ (first)
     - rate_partition
     - GDS, commit a40eb8e
     - +26.5
     - 0
     - +2.0
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,606 (core)
   * - `partition full pass <partition_full_pass.rst>`_
     - rate_partition
     - GDS, commit ec47ffe
     - +21.0
     - 0
     - +10.8
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,606 (core)
   * - `unit full pass <unit_full_pass.rst>`_
     - eru
     - GDS, commit 3b87376
     - -122.7 (sign-off)
     - -779.2 (sign-off, 12 endpoints)
     - met (sign-off); -13.5 flat at FF
     - 0
     - 0 (router), 7,770 (DRC deck)
     - 166,692 (core)
   * - `second full pass <second_pass.rst>`_
     - rate_partition
     - sign-off PASS, commit 531bcda
     - +14.6 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 16,606 (core)
   * - `second full pass <second_pass.rst>`_
     - eru
     - sign-off, commit 531bcda
     - +17.4 (sign-off)
     - 0
     - -3.3 (sign-off, 3 endpoints)
     - 0
     - 0 (router), 1,772 (DRC deck, on the macros' pins)
     - 166,692 (core)
   * - `unit ECO attempt <second_pass.rst>`_
     - eru
     - detailed route of the ECO stopped at 10% of its first iteration
     - not timed
     - not timed
     - 86 hold buffers inserted
     - 0
     - 114,002 (router, stopped)
     - 166,692 (core)
   * - `ECO stage <eco_stage.rst>`_
     - eru
     - ECO stage on the second pass's routed unit, commit 1976330
     - +17.3 (sign-off, slack and electrical only)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0 (router, from 17 at 10% of the first iteration)
     - 166,692 (core)
   * - `third full pass <third_pass.rst>`_ (first try)
     - eru
     - global route stopped at its first incremental route (GRT-0232)
     - not timed
     - not timed
     - not timed
     - congestion at the partitions' spine-edge pins
     - not run
     - 161,297 (die)
   * - `third full pass <third_pass.rst>`_
     - rate_partition
     - sign-off PASS
     - +12.8 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,910 (core)
   * - `third full pass <third_pass.rst>`_
     - eru
     - sign-off, with the ECO stage
     - -2.8 (sign-off, 1 endpoint)
     - -2.8
     - +20.0 (sign-off)
     - 0
     - 0 (router), 1,398 (DRC deck: 1,378 on the macros' pins, 20 on the clock trunk)
     - 161,297 (die)
   * - `fourth full pass <fourth_pass.rst>`_, clean run of 13bb157
     - rate_partition
     - sign-off PASS
     - +17.2 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,910 (core)
   * - `fourth full pass <fourth_pass.rst>`_, clean run of 13bb157
     - eru
     - sign-off, with the ECO stage
     - +7.9 (sign-off)
     - 0
     - +18.9 (sign-off)
     - 0
     - 0 (router), 1,416 (DRC deck, all on the macros' pins)
     - 161,296 (die)
   * - `release 1.0 <release_1_0.rst>`_
     - rate_partition
     - sign-off and ``--release`` PASS
     - +17.2 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,910 (core)
   * - `release 1.0 <release_1_0.rst>`_
     - eru
     - sign-off OPEN (DRC tool row), ``--release`` FAIL on it
     - +9.7 (sign-off)
     - 0
     - +18.9 (sign-off)
     - 0
     - 0 (router), 1,416 (DRC deck, all on the macros' pins)
     - 161,296 (die)
   * - `fifth pass <fifth_pass.rst>`_, run A (6eb8ebd)
     - eru
     - sign-off FAIL on setup; the ECO stage found nothing under zero
     - -1.6 (sign-off)
     - -8.2
     - +6.2 (sign-off)
     - 0
     - 0 (router), 1,416 (DRC deck, all on the macros' pins)
     - 161,296 (die)
   * - `fifth pass <fifth_pass.rst>`_, run B (15dd17e)
     - rate_partition
     - sign-off and ``--release`` PASS (the release 1.0 layout)
     - +17.2 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,910 (core)
   * - `fifth pass <fifth_pass.rst>`_, run B (15dd17e)
     - eru
     - sign-off FAIL on one routing marker, DRC tool row open
     - +12.7 (sign-off)
     - 0
     - +19.5 (sign-off)
     - 0
     - 0 (router), 1 (sign-off's routing check), 1,416 (DRC deck, all on the macros' pins)
     - 161,296 (die)
   * - `release 1.1 <release_1_1.rst>`_ (8ca2043, flow of 36d794e)
     - rate_partition
     - sign-off and ``--release`` PASS, built from an empty folder
     - +17.2 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,910 (core)
   * - `release 1.1 <release_1_1.rst>`_ (8ca2043, flow of 36d794e)
     - eru
     - ``--release`` FAIL on the DRC tool row alone; ``make signoff`` FAIL on the pending routing row it closed
     - +12.2 (sign-off)
     - 0
     - +15.6 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check), 1,416 (DRC deck, all on the macros' pins)
     - 161,296 (die)
   * - `release 1.2 <release_1_2.rst>`_ (3ddd22c)
     - rate_partition
     - ``make -j2 signoff`` from an empty folder, sign-off and ``--release`` PASS
     - +17.2 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 (router), 0 (DRC deck)
     - 15,910 (core)
   * - `release 1.2 <release_1_2.rst>`_ (3ddd22c)
     - eru
     - ``make -j2 signoff`` from an empty folder, sign-off OPEN on the DRC tool row alone (second invocation; the first lost its routing check to the out-of-memory killer)
     - +12.2 (sign-off)
     - 0
     - +15.6 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check), 1,416 (DRC deck, all on the macros' pins)
     - 161,296 (die)
   * - `unit repeatability <unit_repeatability.rst>`_, builds A and B (b8377b8)
     - rate_partition
     - GDS and views, two clean builds side by side, identical reports
     - +10.2 (flow's report)
     - 0
     - +7.2 (flow's report)
     - 0
     - 0 (router)
     - 15,910 (core)
   * - `unit repeatability <unit_repeatability.rst>`_, builds A and B (b8377b8)
     - eru
     - final stage, stopped on the trunk plan check; identical reports
     - not signed off
     - not signed off
     - not signed off
     - 0
     - 0 (router)
     - 161,296 (die)
   * - `first build of release 1.3 <release_1_3_first_build.rst>`_ (bc3b21a), build A
     - rate_partition
     - ``make -j2 signoff`` from an empty folder, ``SIGNOFF PASS``
     - +18.7 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check and DRC)
     - 15,981 (core)
   * - `first build of release 1.3 <release_1_3_first_build.rst>`_ (bc3b21a), build A
     - eru
     - ``make -j2 signoff`` from an empty folder, sign-off FAIL on setup at ``scan_out[30]``, gate-level runs from all ones and the record; DRC open on the tool row
     - -22.7 (sign-off)
     - -22.7
     - +8.1 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check), 1,426 (DRC deck, all on the macros' pins)
     - 161,296 (die)
   * - `unit repeatability <unit_repeatability.rst>`_, builds A and B (bc3b21a)
     - both
     - GDS and views, two clean builds side by side, identical reports at every stage
     - as build A
     - as build A
     - as build A
     - 0
     - 0 (router)
     - as build A
   * - `unit repeatability <unit_repeatability.rst>`_, trial of 1036e0a's inputs with d09ccfa's global route
     - eru
     - GDS, from the trial's tree repair; every trunk net on its planned layers
     - met, TNS 0.0 at SS (flow's report)
     - 0
     - +8.0 (flow's report)
     - 0
     - 0 (router)
     - 161,296 (die)
   * - `release 1.3 <release_1_3.rst>`_, build of d09ccfa
     - rate_partition
     - ``make -j2 signoff`` from an empty folder, ``SIGNOFF PASS``
     - +10.9 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check and DRC)
     - 16,016 (core)
   * - `release 1.3 <release_1_3.rst>`_, build of d09ccfa
     - eru
     - ``make -j2 signoff`` from an empty folder, sign-off FAIL on VDD_AON drop (1.819%) and two pending rows to remove; own check ``clamp`` fails on ``scan_out[33]``; DRC open on the tool row
     - +15.4 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check), 1,432 (DRC deck, all on the macros' pins)
     - 161,296 (die)
   * - `release 1.3 <release_1_3.rst>`_ (6b42e0f)
     - rate_partition
     - ``make -j2 signoff`` from an empty folder, ``SIGNOFF PASS``, also with ``--release``
     - +10.9 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check and DRC)
     - 16,016 (core)
   * - `release 1.3 <release_1_3.rst>`_ (6b42e0f)
     - eru
     - ``make -j2 signoff`` from an empty folder, ``SIGNOFF OPEN`` on the DRC tool row and the record; every own check passes
     - +26.6 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check), 1,432 (DRC deck, all on the macros' pins)
     - 161,296 (die)
   * - `hold margins by pin class <hold_by_class.rst>`_ (ac6e991)
     - rate_partition
     - ``make -j2 signoff`` from an empty folder, ``SIGNOFF PASS``, also with ``--release``
     - +19.9 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check and DRC)
     - 16,016 (core)
   * - `hold margins by pin class <hold_by_class.rst>`_ (ac6e991)
     - eru
     - ``make -j2 signoff`` from an empty folder, sign-off FAIL on port skew (clocks), DRC open on the tool row; own checks ``flat-timing-SS`` (skew 124.0 ps) and ``view-compare`` fail
     - +21.4 (sign-off)
     - 0
     - +1.2 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check), 1,432 (DRC deck, all on the macros' pins)
     - 161,296 (die)
   * - `build of commit 50d2693 <build_50d2693.rst>`_
     - rate_partition
     - ``make -j2 signoff`` from an empty folder, ``SIGNOFF PASS``, also with ``--release``
     - +14.2 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check and DRC)
     - 16,016 (core)
   * - `build of commit 50d2693 <build_50d2693.rst>`_
     - eru
     - ``make -j2 signoff`` from an empty folder, ``SIGNOFF OPEN`` on the DRC tool row; every own check passes; ``--release`` run stopped without a verdict
     - +18.0 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check), 1,432 (DRC deck, all on the macros' pins)
     - 161,296 (die)
   * - `build of commit 4f42dbb <build_4f42dbb.rst>`_
     - rate_partition
     - ``make -j2 signoff`` from an empty folder, ``SIGNOFF PASS``, also with ``--record`` and ``--release``; figures equal to the build of 50d2693
     - +14.2 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check and DRC)
     - 16,016 (core)
   * - `build of commit 4f42dbb <build_4f42dbb.rst>`_ (release 1.4)
     - eru
     - ``make -j2 signoff`` from an empty folder, resumed at commit 28f66bf for its sign-off run: ``SIGNOFF FAIL`` on the gate-level runs of the final netlist and on power, IR, goals and record behind them (tool rows), DRC open on its tool row; every own check passes; ``--release`` FAIL on those rows alone
     - +12.5 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check), 1,432 (DRC deck, all on the macros' pins)
     - 161,296 (die)
   * - `build of commit a90bd45 <build_a90bd45.rst>`_ (release 1.5)
     - eru
     - ``make -j2 signoff`` in release 1.4's build folder, the unit rebuilt from synthesis: ``SIGNOFF OPEN`` on the DRC tool row alone, gate-level runs, power and IR passing; own checks 24 of 26; the same make at commit f9a1a7d (four-state windows, scan bench build) ``SIGNOFF OPEN`` on that row and 26 of 26 own checks; ``--record`` OPEN on that row; ``--release`` FAIL on that row alone; partition ``--release`` PASS
     - +18.3 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0 (router), 0 (sign-off's routing check), 1,388 (DRC deck, all on the macros' pins)
     - 161,296 (die)
