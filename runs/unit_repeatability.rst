Unit repeatability and the designed trunk
=========================================

A clean rebuild of release 1.2's design inputs (commit 8fbc8a1) with
``make -j2 signoff`` on another machine of the same kind gave the release's
verdicts and the partition's figures to the last digit, but other unit
figures: setup +12.9 ps against +12.2, hold +19.7 against +15.6, 37,969
placed cells against 37,776, 163 ECO hold buffers against 392, and a flat
skew of 89.2 and 69.5 ps at SS and FF against 77.4 and 58.0. Its trunk report
showed other rows for three of the trunk's nets and the west columns 22 ps
later.

Search
------

The rebuild's stage figures equal release 1.2's through synthesis (29,336
cells), global placement (iteration 344, HPWL 287,162,758), detailed
placement (legalized HPWL 291,970.3 um), the tree stage (47, 9 and 93 clock
buffers) and the setup repair of the tree repair stage (65 slew buffers on 45
nets, 4,290 setup endpoints, 52 buffers, 997 resized, 12 cloned). The first
figure that differs is the global route's wire length, 413,080 um against
413,111 um.

We ran the unit's tree repair stage again on this machine, from release 1.2's
own ``7_cts_tree.odb`` and partition views, twice side by side. Both runs
wrote byte-identical ``7_cts.odb``, and the global route after them gave
413,080 um, as on the other machine. Their logs and release 1.2's differ in
one line::

    [INFO DPL-0020] Mirrored 15676 instances        (the two runs)
    [INFO DPL-0020] Mirrored 15675 instances        (release 1.2)

Those runs had been given absolute paths, where make gives relative ones. A
third run with relative paths, from a copy of the checkout in a folder whose
name is as long as release 1.2's, mirrored 15,675 instances, as release 1.2
had.

Cause
-----

``optimize_mirroring`` takes the nets from a hash map keyed by their
addresses in memory, sorts them by half-perimeter wire length with a sort that
does not keep the order of equal elements, and then mirrors instances on the
nets' bounding boxes in that order, keeping each mirror that does not lengthen
the wire. Nets of equal length therefore come in the order of their
addresses, which follows what the session allocated before, down to the
lengths of the paths and settings that it read. One instance more or less
changed the placement, and with it every later stage: the global route, the
hold repair, the ECO route and the trunk's rows.

The detailed placement stage, which ran ``optimize_mirroring`` too, gave
identical databases from release 1.2's ``5_global_place.odb`` in two folders
of different name lengths, and so did the global route stage from release
1.2's ``7_cts.odb`` in its DEF and on every net's guides. These inputs had no
tie that mattered. That does not show the two stages free of the effect.

Fix
---

No stage of either level runs ``optimize_mirroring``. It ran after each
legalization of the detailed placement and tree repair stages of both levels,
and it had shortened the unit's wire by 1.0% and 1.4% there. Without it the
unit's first global route reads 419,634 um (clean builds below) and the
partition's routed setup margin in the flow's own report falls from +17.2 to
+10.2 ps at SS, with hold at FF from +4.6 to +7.2 ps. Both levels went
through sign-off with this flow in the first build of release 1.3 (below).

The trunk and the H-tree route in guides drawn from the plan
(``designed_trunk_guides`` in ``flow/eru/unit.tcl``), which replace the global
router's guides for the seven nets of the rule ``clock_trunk`` after the first
global route and are put back at the end of the stage where an incremental
route changed them: M7 up the west
margin, M6 along the spine, an M7 jog between a buffer's row and its run, and
a via stack at each pin. Each run takes the gcell row nearest to its pins that
the grid's M6 straps leave open, that no overlapping run holds, and in which
no other wide-rule net has a pin within its span. The global route stage
writes the plan (``reports/8_trunk_plan.txt``). The final trunk report lists
each net's routed wire by layer beside its plan, and fails a net whose M6 run
or M7 climb strays from the plan by more than 2 um and 5%, or that has more
wire on M1 to M5 than 2 um a pin and its jogs.

Two clean builds
----------------

Two clones of commit b8377b8, in folders whose names differ in length, were
built side by side on this machine from empty build folders with
``make -j2 all`` (11,006 s and 11,024 s, with other runs beside them). Every
report of both levels is identical between the two, every stage log is
identical but for the lines that give times, memory and the folder, and so
are the synthesized netlists, the placed and final DEF and netlists, and the
partition's timing views and abstract. The SPEF files differ only in their
date line. The databases differ in bytes from global placement on, although
their DEF is identical, which we have not looked into.

.. list-table:: Unit figures by build
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release 1.2 (3ddd22c)
     - rebuild elsewhere (8fbc8a1)
     - builds A and B (b8377b8)
   * - global placement, last iteration and HPWL
     - 344, 287,162,758
     - 344, 287,162,758
     - 344, 286,122,028
   * - detailed placement, legalized HPWL
     - 291,970.3 um
     - 291,970.3 um
     - 290,704.4 um, nothing mirrored
   * - tree repair: slew buffers, setup endpoints, buffers, resized, cloned
     - 65 on 45 nets, 4,290, 52, 997, 12
     - 65 on 45 nets, 4,290, 52, 997, 12
     - 77 on 52 nets, 4,464, 15, 474, 1
   * - first global route
     - 413,111 um
     - 413,080 um
     - 419,634 um
   * - detailed route, violations after each iteration
     - 11,014, 1,263, 719, 9, 0
     - 10,804, 1,286, 768, 9, 3, 3, 0
     - 10,160, 1,232, 606, 12, 0
   * - detailed route, wire
     - 346,541 um
     - 346,541 um
     - 345,130 um
   * - ECO stage: hold endpoints found, hold buffers
     - 392 HB4xp67 and one BUFx4
     - 614, 163
     - 289, 288 HB4xp67
   * - ECO route, violations after each iteration
     - 249, 5, 3, 0
     - 336, 27, 19, 0
     - 359, 26, 10, 0
   * - flow's final report, SS and FF (setup WNS, hold WNS)
     - +590.0 / +44.2, +786.4 / +15.8 ps
     - not given
     - +582.4 / +46.4, +784.9 / +19.9 ps
   * - column buffers' outputs, SS (trunk report)
     - 293.2 to 305.7 ps
     - west columns 22 ps later
     - 291.1 to 298.7 ps

The partition of builds A and B reads +10.2 ps of setup at SS and +7.2 ps of
hold at FF in the flow's final report, against +17.2 and +4.6 ps in release
1.2, with 36,082 cells and 52.9% utilization. Its mean clock latency is
188.4 ps (152.5 to 210.8 ps).

Both builds stopped at the unit's final stage, identically, on that commit's
trunk plan check, after the final DEF, netlist, SPEF, timing report and trunk
report had been written::

    FAIL: trunk wire off its plan: clk_trunk_1_net: 4.2 um on M1 to M5 for 2 pins;
    clk_trunk_3_net: 0.0 um of M7 against 3.4 planned; clk_h_west_net: 0.0 um of M7
    against 5.1 planned; clk_h_column_0_net has no plan; ...

The check named the four column nets, which keep the default rule and have no
plan, and held the short jogs, which the router took on M5, to M7. Make then
deleted ``final.odb``, so neither build has a GDS, a routed picture or a
final figures report. The check was corrected in commit e3b3f83: it covers
the wide-rule nets alone, and a jog may run on M5.


The designed trunk
------------------

The designed guides were first run from release 1.2's tree database through
the new tree repair, global and detailed route, ECO stage and final stage
(commit 1edee2a). Every net routed, but the detailed router took 11 um of the
trunk's second net onto M4 and M5 between 75 and 113 um, where the net passed
the via stacks of the west branch's pins in the buffers' row, and the final
stage failed on the plan check. A second try set the runs aside for the
global router by region adjustments (commit e3b3f83), but the router's
derated resources and its wire length (420,076 um) did not change, so that
was dropped. In commit 3b41340 each run keeps out of the rows in which other
trunk nets have pins within its span, and jogs to its own pins.

That flow was run once from the tree database of the first try through the
final stage (the unit's partition views of release 1.2). Its final trunk
report reads "every net on its planned layers":

.. code-block:: text

   clk_trunk_0   M6 8.6, M7 140.0                    plan M6 10.3, M7 140.8
   clk_trunk_1   M6 147.0, M3 to M5 2.9              plan M6 149.3, jog 2.3
   clk_trunk_2   M6 123.1, M3 to M5 1.1              plan M6 124.3, jog 2.3
   clk_trunk_3   M6 283.3, M7 3.1, M3 to M5 0.8      plan M6 284.4, jog 5.1
   clk_h_west    M6 141.9, M7 2.4, M3 to M5 0.3      plan M6 142.5, jog 5.1
   clk_h_east    M6 141.9, M2 to M5 2.4              plan M6 142.5, jog 5.7

The column buffers' outputs lie at 294.1 to 297.4 ps at SS there, a spread of
3.3 ps, against 293.2 to 305.7 ps (12.5 ps) in release 1.2, because the west
and east branches now take wires of the same length and layers. The ECO
stage of that run added 293 hold buffers and one BUFx2, and its ECO route
needed a second attempt after a pin without access point.


Two clean builds of commit bc3b21a
----------------------------------

Commit bc3b21a carries the corrected plan check and the trunk's rows, and
the design change of release 1.3 (`first build of release 1.3
<release_1_3_first_build.rst>`_). Two clones of it, in folders whose names
differ in length (``clean-a`` and ``repeatability-clean-build-b``), were built
side by side from empty build folders: build A by ``make -j2 signoff``
(8,202 s with both sign-off runs and the own checks) and build B by ``make
-j2 all`` (5,807 s). Both reached the unit's GDS.

Every one of the 32 reports of the partition and the 64 of the unit is
identical between the two builds, the final trunk report included, and so
is every stage log but for times, memory and folder names. The synthesized,
placed and final netlists, the placed and final DEF and the partition's
timing views and abstract are byte for byte the same, the SPEF files differ
only in their date line, and the GDS files only in their date records. All
eleven databases of the partition are byte for byte the same, and so are
the unit's through the tree repair (``7_cts.odb``). From the unit's global
route on the databases differ in bytes with identical DEF, as in the builds
of b8377b8. The partition's reports also equal those of the first clean
build of commit cfd417a, whose partition inputs are the same, and the
partition's sign-off run of build A met the figures recorded from that build.
The unit's detailed route took 30.1 min in each build, of the two hours that
its stage now gets (commit 83b6855).

.. list-table:: Unit stage figures of builds A and B (bc3b21a), one value for both
   :header-rows: 1
   :widths: 45 55

   * - figure
     - builds A and B
   * - synthesis
     - 29,344 cells
   * - global placement, last iteration and HPWL
     - 345, 300,116,880
   * - detailed placement, legalized HPWL
     - 297,933.8 um
   * - tree stage, clock buffers
     - 93, 48 and 9
   * - tree repair, hold buffers (functional pass, scan inputs)
     - 749, 150
   * - first global route
     - 420,789 um
   * - detailed route, violations after each iteration
     - 10,738, 1,384, 623, 11, 2, 2, 0 (349,828 um), 30.1 min
   * - ECO stage
     - 50 HB4xp67 on 50 hold misses and 17 setup misses; ECO route 127, 5, 4, 0
   * - flow's final report, SS setup TNS, FF hold WNS
     - -22.0 ps (``scan_out[30]``), +8.1 ps
   * - partition clock pins, SS (trunk report)
     - 296.5 to 301.4 ps, every trunk net on its planned layers



The trunk off its plan in the trial of commit 1036e0a
-----------------------------------------------------

The trial of commit 1036e0a's inputs (partition two rows taller than release
1.2's, spine 27.27 um) stopped at the unit's final stage on the trunk plan
check::

    FAIL: trunk wire off its plan: clk_trunk_2_net: 8.2 um on M1 to M5 for 2 pins and 2.3 um of jogs

Its final DEF shows the cause. The net's M6 run lay on the track at
y = 142.544 um, and signal nets held the neighbouring M6 tracks of the same
gcell row (``net5481`` at 142.480 um from x = 201.3 to 204.7 um, for one).
The trunk's rule needs twice the spacing, so the detailed router left the
track twice, at x = 176.7 to 181.2 um by an M7 and M5 step to the track at
142.672 um, and at x = 201.0 to 209.0 um through M5 and M4 down to 141.4 um
and back. Those steps are the 5.8 um of M5 and 2.4 um of M4, M3 and M2. The
designed guides gave the trunk its gcell row, but the global router had put
42 other nets' M6 and M7 guides into the runs' gcells, 61 guides in all.

Commit d09ccfa blocks each designed run's gcells on its layer (24 routing
obstructions over the runs' M6 and M7 boxes) after a first global route has
laid out the gcell grid, routes globally again and keeps the blockages
through the repair routes, and removes them before the checkpoint. Other
nets' guides in those gcells fell to 15 on 11 clock nets, each a single
gcell where a tap net crosses a run. A region adjustment of 1.0 on the same
boxes was tried first in the same session and left the router's resources
(522,577 on M6) and the foreign guides (57 on 40 nets) as they were.

The trial database was built again from its tree repair with commit
d09ccfa's global route stage, and that build reached the unit's GDS:

.. list-table:: Trial of commit 1036e0a's inputs, before and after the blocked runs
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - trial of 1036e0a
     - the same database, global route of d09ccfa
   * - global route, first pass (um)
     - 428,610
     - 428,610, then 429,478 with the runs blocked
   * - detailed route, violations after the first and last iteration
     - not read
     - 6,719 and 0 (357,785 um), 30.9 min
   * - ECO stage, hold buffers
     - 407 HB4xp67
     - 346 HB4xp67; ECO route 110, 0
   * - ``clk_trunk_2_net``, M6 and lower metal (um)
     - 119.7 and 8.2
     - 120.9 and 2.8
   * - trunk report
     - fails on ``clk_trunk_2_net``
     - every net on its planned layers
   * - latest arrival at the column buffers' outputs, SS (ps)
     - 301.0 to 305.6
     - 288.3 to 292.4
   * - flow's final report, SS setup TNS and FF hold WNS (ps)
     - stopped before it
     - 0.0 and +8.0 (build A of bc3b21a: -22.0 and +8.1)


The clean build of commit d09ccfa (`release 1.3 <release_1_3.rst>`_) then
ran the same global route from its own tree repair, in another folder. All
61 of its unit reports equal this trial's, and so do its final DEF, netlist
and SPEF but for the header, so the blocked runs repeat from build to
build.

Not done
--------

* The databases differ in bytes from the unit's global route on, with
  identical DEF, which was not looked into.
* Both builds of bc3b21a ran on this machine. No build of it ran on another
  machine.
