Beechwood-ERU integration notes
===============================

The chip carries two copies of ``eru``, the explicit-rate feedback unit, each
serving 32 links. A unit is a hardened block with eight ``rate_partition``
copies inside it on the switched supply ``VDD_RE`` and its own logic on
``VDD_AON``. It is placed unchanged, from the views that ``make handoff``
gathers in ``build/handoff``. The ports, registers and their behaviour are
given in the interface specification, and the design itself in the
specification. Here we describe what the chip needs in order to place,
power, clock, reset, test and time the two units.

Figures from runs name their run. Unless noted, they come from the layouts of
release 1.0 (see the run records) and from the hand-off views built on those
layouts; the clock, IR and power figures come from release 1.5. The outline
and every pin position are read from the abstract,
so they follow the next floorplan without a change to this text.

Views
-----

``make handoff`` builds these files from the routed layouts of both levels.
``build/handoff/MANIFEST.txt`` lists each file with its size, a digest and the
commit that gathered it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - files and how they were made
   * - layout
     - ``eru.gds`` with the eight partitions merged in, and ``rate_partition.gds``
   * - abstract
     - ``eru.lef`` and ``rate_partition.lef`` (``write_abstract_lef`` on the final database)
   * - timing models
     - ``eru_SS.lib``, ``eru_TT.lib``, ``eru_FF.lib`` and the partition's three, each written in an OpenROAD session of its own corner from the extracted layout
   * - netlists
     - ``eru.v`` and ``rate_partition.v``
   * - parasitics
     - ``eru_SS.spef`` and the others, where the three SPEF files of a level are copies of one extraction, because the kit has one set of extraction rules
   * - constraints
     - ``eru_func.sdc``, ``eru_func_re_off.sdc``, ``eru_shift.sdc``, ``eru_capture.sdc``, and the partition's ``func``, ``shift`` and ``capture``, written by OpenSTA with every value resolved
   * - power intent
     - ``eru.upf`` and ``rate_partition.upf``

The chip needs only the unit's views. The partition's are there for a flat
run, in which the unit's netlist links to the partition's netlist and each
copy reads the partition's SPEF with ``read_spef -path u_partition_N``.

The timing models are made with no driving cell on any input, so the chip's
own driver in front of a unit pin is not counted twice. They carry the supply
pins as inputs without arcs, because ``write_timing_model`` takes every port
of the design. Two parts of the unit model are set by the view script
rather than by ``write_timing_model``. The clock insertion (the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs) runs to the
earliest and the latest sink, the partitions' own trees included, where
``write_timing_model`` stopped at the partitions' clock pins. The
clock-to-output tables hold the arrival at each port timed on the extracted
layout with each table load on the port, where ``write_timing_model`` scaled
them from the port driver's table and read 24 to 30 ps late at SS.

The mode SDC files set the port delays against the clock pin of the unit
register nearest the mean clock arrival at SS (``-reference_pin``). They are
meant for a run on the unit's netlist and SPEF. A chip run with the timing
model takes the port timing from the model's arcs instead.

Placement
---------

The unit is built in orientation R0, with the partitions in two rows north and
south of the spine that holds the unit's own logic. The link pins sit on the
north and south edges, each over its partition, the control-cell pins on the
east edge, and the ring, power control and test pins on the west edge. ``clk``
and ``rst_n`` enter at the southwest corner.

The abstract obstructs every layer from M1 to M9 over the whole outline. The
unit routes its signals up to M7, and M8 and M9 carry its grid and its bump
pins, so no chip wire may cross a unit. The chip routes around the units and
reaches the pins from outside the outline. The unit's port buffers lie in its
own margin of about 5 µm inside the outline, so the chip's cells may abut it
under the chip's own placement rules.

We checked two copies placed 10 µm apart, one in R0 and one mirrored (MX),
in an OpenROAD floorplan (own check ``handoff-check``, section below). MX
turns the clock entry into the northwest corner and swaps the link edges,
which the chip's link routing must then follow. Other orientations, the
distance that the chip's link wires need at each edge, and the bump grid of a
mirrored unit against the chip's bump grid were not checked.

Pins
----

All signal pins are on M4 (east and west edges) and M5 (north and south
edges). The tables below are generated from the abstracts. The links of
partition *p* (unit links ``4p`` to ``4p+3``) sit over that partition, so
links 0 to 15 are on the north edge and 16 to 31 on the south edge.

.. include:: integration_pins.rst

Clock
-----

``clk`` enters at the southwest corner. A trunk runs north along the west
margin into the spine, and an H-tree in the spine reaches the eight partition
clock pins. The unit's own registers hang on one delayed tap per partition
column, set so that they are clocked with the partitions' registers. The
ring clock has a small tree of its own at the west end.

The specification limits the insertion delay from the ``clk`` pin to every
register and register file to 595 ps at SS, the figure that matches the link
receivers, which are clocked from the same source. The chip must deliver
``clk`` to the unit pin aligned with the link receivers' own clock source, so
that the unit's registers and the receivers see the same edge within the
skew that the port budgets allow.

.. list-table:: Insertion delay of ``clk``, earliest to latest sink
   :header-rows: 1
   :widths: 12 30 30 28

   * - corner
     - flat, both netlists with their SPEF, 5% late derate
     - unit timing model, no derate, rising edge (estimate)
     - runs
   * - SS
     - 457.3 to 537.8 ps (limit 595 ps)
     - 416.1 to 510.4 ps
     - own check ``flat-timing`` of release 1.5, and ``eru_SS.lib`` of release 1.0
   * - TT
     - not run
     - 338.0 to 416.3 ps
     - ``eru_TT.lib``
   * - FF
     - 313.0 to 382.3 ps
     - 293.2 to 367.1 ps
     - own check ``flat-timing`` of release 1.5, and ``eru_FF.lib`` of release 1.0

The skew over all registers of a unit, measured flat, is 80.5 ps at SS and
69.3 ps at FF against a limit of 100 ps (release 1.5). The partitions' own
trees reach their sinks 158.8 to 201.6 ps after the pin at SS (release 1.5),
and in release 1.3 the trunk and H-tree brought the partition clock pins to
292.9 to 299.0 ps at SS and the register files' clock pins lay 161.9 to
177.5 ps behind the pin.

The model's figures have no derate and rest on the partition's timing view.
The hand-off check compares them with flat timing under the same conditions
(see its run record).

Port budgets
------------

Every core port budget counts from the mean clock arrival at the unit's
registers, so the insertion delay does not enter it. The SDC files assume a
``BUFx2_ASAP7_75t_R`` driver on every input and a 10 fF load on every
output.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - ports
     - budget
     - clock
   * - core inputs (links, ``cell_ready``, power control, ``test_mode``, ``scan_en``, ``scan_in[35:0]``)
     - 480 ps input delay
     - ``clk``
   * - core outputs (control cells, ``power_down_ack``, ``scan_out[35:0]``)
     - 600 ps output delay
     - ``clk``
   * - ring ports (``ring_in_*``, ``ring_out_*``)
     - 4.5 ns input and output delay
     - ``ring_clk``
   * - ``scan_in[36]``, ``scan_out[36]``
     - 480 ps input, 600 ps output delay
     - ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous in ``func`` and ``func_re_off``, with at most one core period to the first synchronizer stage and no hold check, and held high in ``shift`` and ``capture``
     - both

The budgets are the same in every mode. ``clk`` runs at 1.2047 ns in
``func``, ``func_re_off`` and ``capture`` and at 10 ns in ``shift``, and
``ring_clk`` at 10 ns in every mode. Every minimum input and output delay is
0. The clock uncertainty is 36 ps for setup and 8 ps for hold, with a 5%
derate early and late on cells and nets.
``func_re_off`` times the unit with the partitions off and every clamp
closed. ``clk`` and ``ring_clk`` are asynchronous.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - supply
     - domain
     - feeds
   * - ``VDD_RE``
     - PD_RE, switched by the system
     - the eight partitions, about 0.8 A at peak
   * - ``VDD_AON``
     - PD_AON, always on
     - the unit's own logic and the clamps, about 17 mA
   * - ``VSS``
     - shared
     - both

Both supplies are 0.7 V nominal, so no level shifter is needed. The bumps lie
on a 50 µm grid whose rows are aligned to the spine's centre line. ``VSS``
takes alternate sites, and the other sites carry ``VDD_RE`` over the
partitions and ``VDD_AON`` along the spine. Each bump is a pin of its net on
the M9 straps under its 16 µm site, which the supply table above counts as
the pin's ports.

The unit grid carries all three nets on M8 and M9 from the bumps down to the
partitions' M7 pins. M8 has 1.6 µm pairs at 4 µm (``VDD_RE`` and ``VSS`` over
each partition row, ``VDD_AON`` and ``VSS`` in the spine and the north and
south margins). M9 has 1.6 µm straps, seven in every 14 µm: three ``VSS``,
three ``VDD_RE`` and one ``VDD_AON``.

The static IR limit is 3% at 1.25 times peak load, which is 2.4% at peak. It
is shared as 0.6% within a partition and 1.8% in the unit grid from the bumps
to the partition pins, which leaves nothing of it to the chip. The unit's
analysis feeds every bump site as an ideal source, so the drop in the bumps,
the package and the chip's own grid is not part of these figures.

.. list-table:: Static IR drop at peak load
   :header-rows: 1
   :widths: 34 22 22 22

   * - level
     - limit
     - measured
     - run
   * - partition, ``VDD`` / ``VSS``
     - 0.6%
     - 0.19% / 0.27%
     - partition sign-off, release 1.5
   * - unit, ``VDD_RE`` / ``VSS`` / ``VDD_AON``
     - 1.8%
     - 0.66% / 0.73% / 1.31%
     - unit sign-off, release 1.5

With the register files' port clocks gated, the unit of release 1.5 draws
195.8 mW in the peak workload at SS at the register files' view energy, and
279.3 mW with every register file held at 1.5 mW, the figure that the IR
analysis of the table above used (a partition 23.1 mW and 33.6 mW). Up to
release 1.2 the unit drew 504.9 mW. These figures rest on the register
file's typical-only view and are estimates.

Power intent and sequence
-------------------------

``eru.upf`` has the domains ``PD_AON`` (the unit's own logic) and ``PD_RE``
(the eight partitions), with power states ``running`` (both on) and
``partitions_off``. Every partition output passes a clamp in the unit, an AND
gate that the UPF lists as isolation with clamp value 0. The clamps are in
the RTL, so the chip adds no isolation cells. ``VDD_RE`` has no switch on
the chip, and the system turns it off at its regulator.

The sequence runs on the levels of ``power_down_req`` and ``power_good``,
which are registered at the pins and timed as ordinary ``clk`` inputs.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - step
     - what happens
   * - power-down
     - the system raises ``power_down_req``, and the unit closes the data clamps at the next four-cycle group boundary, puts the partitions in reset, clears the link enables and raises ``power_down_ack``
   * - off
     - after ``power_down_ack`` the system may switch ``VDD_RE`` off, and it keeps ``power_down_req`` high
   * - power-up
     - the system restores ``VDD_RE``, raises ``power_good`` and only then lowers ``power_down_req``, and the acknowledge falls
   * - settle
     - the partitions are held in reset for 32 cycles with ``power_good`` high (a drop of ``power_good`` restarts the count), then released, and the ``part_ready`` clamps open
   * - clearing
     - each partition writes zero to its memories in 128 cycles and raises ``part_ready``
   * - running
     - when all eight are ready, the data clamps open at the next group boundary

From the fall of ``power_down_req`` the unit is running again after about 160
cycles (193 ns at 1.2047 ns), plus the pin registers and the wait for a group
boundary. A ``power_down_req`` during settle or clearing goes straight to off.
A core reset in any state leads to the same power-up, so the system needs no
order between reset and the power signals. Configuration banks keep their
contents through a power cycle, but the link enables are cleared and must be
written again.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - reset
     - effect
     - minimum length
   * - ``rst_n``
     - clears the core domain and the core side of the ring handshake, and the partitions stay in reset until the power sequence releases them
     - 4 ``ring_clk`` cycles (40 ns)
   * - ``ring_rst_n``
     - clears the ring side of the ring node
     - 4 ``ring_clk`` cycles (40 ns)

Both are active low and asynchronous at the pin, and each passes a two-stage
synchronizer in its own domain and another into the other domain. A reset
acts from the third rising edge of its clock at which the pin is low, and
ends two edges after the pin is sampled high. ``test_mode`` takes the resets
straight from the pins, past the synchronizers.

Register ring
-------------

Each unit is one node of the chip's 8-bit register ring on ``ring_clk``
(10 ns, asynchronous to ``clk``). The chip connects the ring master's output
to ``ring_in_data`` and ``ring_in_frame`` of the first unit, that unit's
``ring_out_data`` and ``ring_out_frame`` to the second unit's inputs, and the
second unit's outputs back to the master. A frame is five bytes. The first
unit executes a request with hop count 0 and passes one with a higher count
on with the count decremented, so a count of 1 reaches the second unit. An
answered frame (non-zero status) passes every node unchanged on its way back
to the master. A node forwards a frame only after it has received all five
bytes. The master keeps one frame
in flight, and a frame that meets a node still holding an earlier one is
discarded. Both units take the same ``ring_clk``.

Scan and test
-------------

Scan is mux-D with SDFH flops. Each unit has 37 chains at its pins, on
``scan_in`` and ``scan_out``, so the chip sees 74.

.. list-table::
   :header-rows: 1
   :widths: 20 16 24 40

   * - chains
     - clock
     - flops (second full pass)
     - notes
   * - 0 to 31
     - ``clk``
     - about a quarter of a partition's flops each
     - chain ``4p+j`` is chain *j* of partition *p*, and its output passes the data clamps
   * - 32 to 35
     - ``clk``
     - 1,715, 1,716, 1,715, 1,716
     - the unit's own flops
   * - 36
     - ``ring_clk``
     - 74
     - the ring node's flops

``test_mode`` is static and unregistered. It opens every clamp and bypasses
the reset synchronizers. ``scan_en`` selects the shift path and holds every
clock gate open. Shift runs ``clk`` and ``ring_clk`` in phase at 10 ns with
``test_mode`` high, ``rst_n``, ``ring_rst_n`` and ``power_good`` high and the
other inputs low, and ``scan_out`` is sampled before each rising edge.
Capture runs at the functional period with both resets high. The kit's scan
flop has only an inverted output, so a bit leaves a chain of N flops
inverted N times. Chain order and length follow the layout and change with
each floorplan.

What was checked
----------------

The own check ``make handoff-check`` loads every view in OpenROAD and
OpenSTA, compares the pins of the abstracts, the timing models, the netlists
and the UPF at each level, places two units in an OpenROAD floorplan, reads
both GDS files in KLayout, and compares the unit's timing model with flat
timing on its boundary at SS and FF, each arc class within a tolerance that
the check's own description derives. Its run on the layouts of release 1.0
passed every step but the boundary comparison at SS.

.. list-table:: Unit model against flat timing, worst difference (model minus flat slack)
   :header-rows: 1
   :widths: 34 14 26 26

   * - arc class
     - tolerance
     - SS
     - FF
   * - input to register, setup
     - 18 ps
     - -2.1 ps (``scan_in[12]``)
     - -1.7 ps (``scan_in[14]``)
   * - input to register, hold
     - 4 ps
     - -5.8 ps (``link_qdepth[329]``)
     - -2.3 ps (``link_qdepth[329]``)
   * - register to output
     - 18 ps
     - -7.0 ps
     - -10.6 ps
   * - clock insertion
     - 15 ps
     - +2.6 ps
     - +0.4 ps

The hold arcs of the link inputs end at the link input registers inside the
partitions. In release 1.0 the partition's timing model gave each input pin
one capacitance, its net's late total, so the unit drove its partition pins
with the late load on hold paths too, and at SS the unit's model gave those
inputs up to 5.8 ps more hold slack than flat timing. A chip that uses the
views of release 1.0 should keep 6 ps of hold margin on the link inputs at
SS, or time them flat. Every other arc class is within its tolerance.

From commit 6eb8ebd on, every input pin of both levels' timing models
carries ``rise_capacitance_range`` and ``fall_capacitance_range`` from its
net's early to its late total. On the layouts of the fifth pass (run B,
commit 15dd17e, not a release) the hand-off check passes every step; the
unit's model less flat timing reads, at SS and FF:

.. list-table:: Unit model against flat timing, fifth pass, worst difference (model minus flat)
   :header-rows: 1
   :widths: 34 14 26 26

   * - arc class
     - tolerance
     - SS
     - FF
   * - input to register, setup
     - 18 ps
     - -1.9 ps (``scan_in[30]``)
     - -1.3 ps (``scan_in[15]``)
   * - input to register, hold
     - 4 ps
     - +1.7 ps (``scan_in[12]``); kindest -0.3 ps (``link_valid[20]``)
     - +1.5 ps (``scan_in[28]``); kindest -0.4 ps (``link_valid[20]``)
   * - register to output
     - 18 ps
     - -8.8 ps
     - -12.9 ps
   * - clock insertion
     - 15 ps
     - +2.2 ps
     - +0.4 ps

Release 1.1 (commit 8ca2043, built from an empty folder; the run record
gives the details) rebuilt both levels with the same floorplans and views.
On its layouts flat timing puts ``clk`` at 456.2 to 533.6 ps at SS and 318.0
to 376.0 ps at FF, with 77.4 ps and 58.0 ps of skew over all registers; the
partition clock pins sit at 297.8 to 312.4 ps at SS (unit trunk report).
Release 1.2 (commit 3ddd22c), built at that one commit from an empty
folder, has the same netlists, timing views and figures. The hand-off check
passes every step in both:

.. list-table:: Unit model against flat timing, releases 1.1 and 1.2, worst difference (model minus flat)
   :header-rows: 1
   :widths: 34 14 26 26

   * - arc class
     - tolerance
     - SS
     - FF
   * - input to register, setup
     - 18 ps
     - -2.0 ps (``scan_in[15]``)
     - -1.3 ps (``scan_in[14]``)
   * - input to register, hold
     - 4 ps
     - +1.9 ps (``scan_in[15]``)
     - +1.5 ps (``scan_in[28]``)
   * - register to output
     - 18 ps
     - -8.5 ps
     - -12.6 ps
   * - clock insertion, earliest and latest sink
     - 15 ps
     - +2.2 and +0.6 ps
     - +0.0 and +0.4 ps

The partition's model still takes the transition at its pin from an ideal
source, where in the unit one net runs from the unit's driver through the
pin into the partition's own wire; that part was not separated.

What was not checked
--------------------

* The register file has only a typical timing view, which stands for every
  corner under a 10% derate. Every figure on a path through a register file
  is an estimate, and so is every figure of the partition's and the unit's
  timing models and of the unit run that takes the partitions by their
  models, insertion delay included.
* The unit is not signed off. Its DRC markers lie on the register files'
  LEF pins (846 M4.S.2 and 570 M4.W.5 in the sampled windows of releases 1.0
  to 1.2, 834 and 598 in releases 1.3 and 1.4, and 818 and 570 in release
  1.5), because the kit has no layout for that macro and sign-off judges its
  drawn pins inside the hardened partitions. That row is a fault of the tool, and the own check
  ``macro-pin-drc-unit`` holds every marker to those pins.
* Flat timing at TT was not run, and the hand-off check compares models with
  flat timing at SS and FF only, in the functional mode.
* The three SPEF files of a level come from one extraction, so the corners
  differ in their cells only.
* A chip-level run with two units, the chip's clock tree and its bumps was
  not made. Neither was a check of the mirrored unit's bumps against the
  chip's grid.
