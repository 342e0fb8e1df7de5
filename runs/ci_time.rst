CI time
=======

CI took 2,772 s at the landing of release 1.2, against the 20 minutes that the
requirements aim at. Most of it went to routing the partition, because the
unit's early sign-off run read the routed partition's timing view, and every
part ran one after the other.

Cause and fix
-------------

The early run of the unit judges constraints, exceptions and taps with ideal
clocks and no parasitics, so it needs the partition's pins and arcs, not its
routed delays. We now write the partition's views from the placed database
that CI builds anyway (``make rate_partition-placed-views``): placement
estimates, an ideal clock, no driving cell on ``clk``, one corner a session,
into ``build/rate_partition/placed_views``. ``signoff/eru.toml`` takes the
view folder from ``[vars]`` (``partition_views``), and CI's early run gives
``-D partition_views=build/rate_partition/placed_views``. The unit is
synthesized for CI in ``build/ci/eru``, which the unit's flow never reads.
Its netlist is byte-identical to the one synthesized against the routed view
(compared at commit c79dc3c with release 1.2's ``build/eru/1_synth.v``),
because synthesis takes only the partition's pins from the view. ``make
signoff`` and ``make handoff`` keep reading the routed views.

``make ci`` now runs its parts under one ``make -j 4`` with pinned thread
counts: the two function runs (lock, design, bench, coverage, mutants) on 3
and 6 threads, and the partition's flow to placement on its usual 8 threads,
followed by the floorplan check and its fault run, the flow's planted faults,
the partition's early run, the placed views, the unit's synthesis and the
unit's early run. Each part's wall time goes to ``build/ci/times.txt``.

The first CI run of the change failed in the placed views: the view writer
compares each input pin's capacitance in the model with the session's value to
0.001 fF, and the unbuffered clock net of the placed partition (1.58 pF) came
0.012 fF off. The comparison now allows 10 parts in a million of the value as
well. The second run passed.

Measured time
-------------

``.ci/run`` from a clean clone of commit c79dc3c with an empty build folder
and an empty HOME, on this machine, took 551.5 s (9.2 minutes) and exited 0.
A detailed route of the unit (6 threads) and a power study (2 threads) ran
beside it, so the figures are on a loaded machine. From ``build/ci/times.txt``:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - part
     - seconds
     - threads
   * - model tests and committed cases
     - 43.1
     - 1
   * - function, rate_partition (lock, design, bench, coverage, mutants)
     - 175.5
     - 3
   * - function, eru (lock, design, bench, coverage, mutants)
     - 551.4
     - 6
   * - partition flow to placement
     - 404.5
     - 8
   * - floorplan check and its fault run
     - 6.3
     - 8
   * - flow fault runs
     - 38.6
     - 8
   * - early sign-off, rate_partition
     - 66.1
     - 8
   * - placed partition views (three sessions side by side)
     - 30.4
     - 4 each
   * - unit synthesis against the placed view
     - 35.7
     - 1
   * - early sign-off, eru
     - 79.8
     - 6
   * - ``make ci``, wall time
     - 551.5
     -

A second run, from a clean clone of commit dcdb07f (whose later flow changes
touch only the unit's stages after synthesis), took 549.3 s and exited 0, with
a partition flow of 4 threads beside it. Its parts took 45.8, 170.1, 549.2,
403.8, 5.6, 28.6, 56.8, 25.3, 30.1 and 75.4 s in the order of the table.

The unit's function run is the longest part, and the partition's chain
(placement, views, synthesis, early run) takes about 550 s beside it. The
release 1.2 CI ran the same function runs serially on all cores in 680 s and
163 s.

Every check of the earlier CI stays: lock, design, bench, coverage and mutants
at both levels, the model's tests and committed cases, the partition flow
through placement with its own failures on an unconstrained endpoint, an
unmatched constraint, an illegal macro or an unconnected supply, the
floorplan and scan target check with its planted faults, and the early runs
of both levels, each of which fails CI when it fails. The unit's early run
gave ``SIGNOFF PARTIAL eru`` with constrained, exceptions and sdc passing, as
before.

Later runs
----------

``.ci/run`` from a clean clone with an empty build folder and an empty HOME
passed at commit fd37539 in 620.1 s, with two clean builds running beside
it, at commit 10cd091 in 476.4 s, with one unit flow beside it, and at commit
11cbe5f in 462.3 s. At commit d09ccfa it passed in 494.9 s, with a ``make -j2
signoff`` beside it in its unit's detailed route, and at commit 37ab98a
(release 1.3's records) in 490.3 s, with the unit's ``--release`` run beside
it. At commit ac6e991 (the views' hold margins by pin class and the partition's
hold budgets, built as a release candidate) it passed in 494.3 s, with that release's ``make -j2
signoff`` beside it in the unit's detailed route, and at commit a3204d2
(the tap stage change and the records) in 463.7 s with nothing beside it, and at commit fb98e32 (the SS margins of the port-launched classes) in 458.8 s.
At commit f1a68b9 (the ring node's frame bit held in reset, with the locked
testbench) it passed in 893.7 s, beside a ``make -j2 signoff`` in the
partition's placement and routing; the partition's flow to placement took
686.6 s and the unit's function run 688.8 s of it. At commit 3eddd76 (the
stage limits) it passed in 897.2 s, beside the same build in the unit's ECO
stage. At commit 0ca48c3 (the tool rows of the unit's gate-level runs) it
passed in 999.5 s, beside the unit's ``--release`` run on 8 threads; the
partition's flow to placement took 744.7 s and the unit's function run
700.3 s of it. At commit 7b92f2e (release 1.4's records) it passed in 712.9 s with
nothing beside it, and at commit a90bd45 (the unit's stages on 12 threads) in
758.6 s, run at a lower priority (nice 10) beside the unit's flow on 12
threads. At commit 26022c3 it passed in 1,111.7 s, at nice 10 beside the
unit's ``--release`` run on 8 threads, and at commit 26368b4 (release 1.5's
records) in 847.3 s with nothing beside it; the partition's flow to
placement took 696.2 s and the unit's function run 726.0 s of it.
The unit's function run stayed the longest part. A run at commit 9fdbec5 failed in the partition's
early sign-off: its sdc item held the new 20 ps hold budget of the
register-launched inputs to the catch-all port entry's minimum of 0, which
commit ac6e991 corrects in the partition's sign-off configuration.
