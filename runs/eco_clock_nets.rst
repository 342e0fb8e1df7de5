Clock nets through the ECO route
================================

This record follows the one routing marker of the fifth pass (row
``eru:routing:rules/Metal_Spacing/M6`` of ``signoff/pending``) from
sign-off's line to its cause, a first fix that failed twice, and the fix in
the unit's ECO route (commit 1830a27).

The marker
----------

Sign-off's routing check of the unit in run B of the `fifth pass
<fifth_pass.rst>`_ (``--record`` run, commit 15dd17e) gave one line:

.. code-block:: text

   Metal Spacing/M6: clk_trunk_3_net and clknet_0_clk_tap_1_net at 214.488 148.096 um

and the router's report of the check, in each of the three tile sizes that it
ran (13.1, 17 and 21 um), the same shape:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:clknet_0_clk_tap_1_net net:clk_trunk_3_net
   	bbox = (214.4530, 148.0640) - (214.5220, 148.1280) on Layer M6

The net DEF that sign-off wrote for its check shows the two shapes. The tap
net has a VIA67 at (214.480, 148.048) um, whose 32 nm M6 enclosure ends at
y = 148.064 um. The trunk net runs on M6 from x = 208.912 to 220.284 um at
y = 148.176 um with the rule ``clock_trunk``, 96 nm wide, so its lower edge is
at 148.128 um: 64 nm from the via. The technology LEF's spacing table for M6
(and M7) asks 32 nm beside wires up to 32 nm wide and 72 nm beside wires of
33 nm and more, at any parallel run length. The trunk's rule gives three
times the minimum width (96 nm) and twice the minimum spacing (64 nm).

The unit without the ECO stage's repair (run A, commit 6eb8ebd) passed the
check, as did release 1.0's unit. The decoded wires (every path, point,
via and rule) of ``clk_h_west_net``, ``clk_trunk_2_net`` and
``clk_trunk_3_net`` differ between run B's ``9_route.odb`` and its
``9_eco.odb``: the ECO stage's detailed route rerouted the trunk and the tap
net in its repair iterations, though the ECO had touched neither, and
counted no violation.

Why the router accepted it
--------------------------

The router's own check (``drt::check_drc``) ran on the window x = 146.503 to
286.596 um, y = 130 to 166 um, with the gcell grid that sign-off sets for its
13.1 um tiles, each in a session of its own:

.. list-table::
   :header-rows: 1

   * - database
     - M6 markers
   * - run B's ECO-routed database (``9_eco.odb``), as routed
     - 0
   * - sign-off's exported ``final.odb`` of run B, as exported
     - 0
   * - the same with every net's wires removed and read back from sign-off's
       net DEF
     - 1, the marker above

In the database the trunk's M6 segment is a path that carries the rule. In
the DEF the writer also gives each wide segment as a ``RECT`` patch, which
the router's check, after reading it back, holds to the spacing table. So
the router's check does not hold the table's 72 nm between a wire that
carries a non-default rule and another net's shape, and its repair
iterations cannot see such a miss. Why, in the router's source, was not
read. Three more sessions, on the layout of the first fix below (rule
spacing 96 nm), found no M6 marker in the window x = 120 to 260 um, y = 130
to 166 um, as routed, with the rule marked as hard spacing, or with the rule
taken off the seven trunk nets, where sign-off reads 17: the wires' own
encoding, not the nets' rule, keeps them from the check.

First fix: three times the spacing (commit 0a1efe2)
----------------------------------------------------

Commit 0a1efe2 set the trunk rule's spacing to three times the minimum on M6
and M7 (96 nm), on the reasoning that the router keeps other nets the
rule's spacing away from a rule wire. It failed twice:

* On run B's layout (its ``9_route.odb`` with the rule's spacing set to
  96 nm, then the ECO stage and its route, 0 router violations), sign-off's
  routing check alone (``signoff run --only routing``) read 17 M6 spacing
  markers, all between the trunk or H-tree nets (``clk_h_west_net``,
  ``clk_trunk_2_net``, ``clk_trunk_3_net``) and signal or tap nets, since the
  route once more rerouted the trunk.
* In the clean release run started from an empty folder at that commit, the
  unit's global route stopped:

  .. code-block:: text

     [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (130, 249) usage=65440 limit=3300

  The usage, 65,440, is 96 short of 65,536, an unsigned count that ran
  below zero on the rule's reservation.

The spacing went back to twice the minimum.

Fix: the clock nets keep their wires (commits 1830a27 to 36d794e)
-----------------------------------------------------------------

The ECO touches no clock net: it locks every placed cell, and the nets whose
wires it removes are those whose pins it changed or moved. The unit's ECO
route marks every clock net that still has its wires (300 nets) as
``FIXED`` before the detailed route and gives it back ``ROUTED`` after, and
keeps each held net's geometry to compare after the route.

The first form of the comparison (commit 1830a27) compared the wires'
encodings and failed on run B's layout, with its ECO stage run again:
19 held nets "changed". Two router sessions on run B's ECO-routed
database (``detailed_route -droute_end_iter 1``, 4 threads each) show why:

.. list-table::
   :header-rows: 1

   * - session
     - nets whose encoding changed
     - nets whose geometry changed
   * - the 300 clock nets ``FIXED``
     - 12, the nets of the tree builder's rules (``CTS_NDR_0`` to ``_4``),
       each written again with a rule on every path
     - 0
   * - the same, and the rule taken off the 19 clock nets that carry one
     - 19
     - 6, the trunk and H-tree nets, whose M6 and M7 paths came back at the
       default width

Commit 8d9d250 compares the wires by geometry: each wire as the sorted set of
its path segments (layer, width from the rule or the layer, end points and
extensions) and vias (name and place). The second session is the
comparison's bad input, on which it reports the six thinned nets; the first
is its good input, on which it reports none.

In the release run the ECO stage at 8d9d250 failed on 11 nets, and at
6c1784b, which counts patch rectangles by layer instead of placing them by
the encoding, on the same 11. The layout that the failing stage saved shows
real reroutes: ``clk_tap_2_net`` left its M2 and M3 path for a detour on M4
with two new VIA34, and ``ring_clk`` moved a via stack by 36 nm. The 11 are the
nets of the tree builder's rules (default width, twice the spacing) but
``clk_tap_1_net``; the 281 clock nets without a rule and the seven trunk
nets kept their geometry. So the router keeps a ``FIXED`` net without a
rule, and not always one with a rule.

Commit 36d794e takes the rule off the 12 nets of the tree builder's rules
for the route and gives it back after; their width is the default, so their
geometry does not depend on it (second session above). The trunk keeps its
rule, since without it the router writes its wires at the default width. A
held net whose geometry still changes is listed in the stage's report, and
sign-off's routing check judges the layout.

Release run
-----------

In `release 1.1 <release_1_1.rst>`_ the unit was built from synthesis at
commit 1830a27 and its ECO stage ran at 36d794e (``reports/9_eco.txt`` of
the unit):

.. code-block:: text

   clock nets held with their wires: 300 (12 without their rule for the route), changed by the route: 0
   router violations at 10% of the first iteration: 63
   router violations at the end of each iteration: 249, 5, 3, 0
   router violations left: 0

Sign-off's routing check of the unit read no M6 marker. In the unit's run of
``make signoff`` (commit 36d794e) the check's only fail was the pending row
itself:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 785 s
           fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row eru:routing:rules/Metal_Spacing/M6: remove the row

and in the ``--release`` run at commit 8ca2043, which removes the row:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 602 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

What is left: the router still does not hold the table's 72 nm between a
trunk wire and another net, so a signal net that an ECO route moves beside
the trunk would be found by sign-off's routing check alone.
