Beechwood-ERU specification
===========================

Beechwood-ERU is the explicit-rate congestion feedback unit of a scheduled
fabric element. It watches the 32 links of the element, and in every interval
of 1,024 ``clk`` cycles it measures how many bytes each link sent to each of
its 128 destinations. From these counts it works out a weighted max-min fair
rate for every flow (one link and one destination) and sends the 4,096 rates
out as 48-byte control cells on a 128-bit valid/ready stream. The chip carries
two such units. We build it in the ASAP7 PDK at 830 MHz (``clk`` period
1.2047 ns, which is one 106.25 Gb/s lane over 128 bits).

Nearly all of the work is done in eight identical rate partitions, each serving
four links. They sit on a switched supply (``VDD_RE``), which the system turns
off when the fabric falls back to static credits. The unit's own logic
(configuration, register ring, rate bus, cell builder and power sequencer) is
always on (``VDD_AON``).

.. list-table:: Levels and planned sizes
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - level
     - module and instances
     - cells on the layout
     - macros
     - copies
   * - unit (top level)
     - ``eru``
     - 31,500
     - none
     - 1
   * - partition (hardened)
     - ``rate_partition``, ``u_partition_0`` to ``u_partition_7``
     - 36,500
     - 12 ``fakeregfile_128x64``
     - 8
   * - whole unit
     -
     - 323,500
     - 96
     -

The planned sizes were corrected after synthesis (see Size).

The design is built at full size from the first synthesis on. Every run has
all eight partitions and all 96 macros.

The interface specification fixes what is seen at the ports and registers
(bit layouts, the rate arithmetic, the register map, the ring frames and the
collision rules). Here we describe how the design produces it and how large it
is.

Data flow
---------

Partition *p* serves links ``4p`` to ``4p+3``. Partitions 0 to 3 form the
north row (links 0 to 15, west to east) and partitions 4 to 7 the south row
(links 16 to 31). Inside a partition each link has a slice, and the four
slices run in lockstep under one sequencer.

Links and arrival meters
~~~~~~~~~~~~~~~~~~~~~~~~

A link delivers descriptors (valid, 7-bit destination, 9-bit length) and a
16-bit queue depth. The slice registers them at the partition pin. A link may
send at most one descriptor every four cycles, and the input stage drops one
that comes sooner after the last accepted descriptor. Each drop leaves the
partition as a registered pulse on ``drop_pulse``, and the always-on register
file in the unit counts it, so the counts survive a power-down.

Each slice has two arrival meters (meter A and meter B), both
``fakeregfile_128x64`` macros indexed by destination. One bank counts the
current interval while the allocator reads the other, and they swap at the
partition's interval start. Counting is a read-modify-write (read the word,
add the length, write it back) with a latency of at most four cycles. The
four-cycle rule therefore keeps two descriptors of one link from ever
overlapping on one word. A descriptor that is in flight at the swap finishes
in the bank that it read, and the allocator does not touch that bank before
cycle 8.

At most 256 descriptors of 511 bytes fit in an interval, so a link carries at
most 130,816 bytes per interval and a count needs 17 bits.

Demand memory and capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~

A third macro per slice holds one word per destination: the smoothed demand
(24 bits with 7 fraction bits), the weight (stored as weight minus one, so a
cleared word means weight 1), the last rate, the previous rate and the
limited flag. Writes use the macro's bit mask, so the allocator, the rate
pass and the weight writes each update only their fields.

The capacity of a link is its configured rate less a queue-depth term
(the queue depth shifted right by a configured amount), floored at a
configured minimum. It is computed once per interval from the queue depth
sampled in the first cycle of the interval. A growing queue therefore lowers
the rates that the unit hands out until the queue drains.

Allocator
~~~~~~~~~

The allocator finds the fair share *F*, the largest value for which the sum of
every flow's grant fits the capacity. A flow's grant is the smaller of its
search demand and ``w × F``. Rates and *F* are 16-bit values in units of
2 bytes per interval, so a weight-1 flow can take a whole link (up to
131,070 bytes per interval).

Each flow enters the search in one of two ways:

* A flow whose count reached 7/8 of the smaller of its last two rates is
  limited by the rate it was given. It enters with unbounded demand and takes
  ``w × F``, which lets it grow as fast as the share allows.
* Any other flow enters with 5/4 of its smoothed demand. The margin keeps a
  flow that sends steadily below its share from crossing the 7/8 threshold,
  which it would otherwise do every other interval.

We compare with the smaller of the last two rates because a count collects
over an interval in which the older rate was still in force for part of the
time. Every term of the sum is clipped at 65,536 units. With 128 flows the
24-bit running total then stays at or below 2^23 and cannot wrap, whatever the
weights.

The search is K-ary. A pass streams the 128 flows of every slice, one per
cycle, and adds each flow's grant for K candidate shares at once. At the end
of the pass the largest candidate whose total fits the capacity becomes the
new lower bound, and the K candidates of the next pass split the remaining
range into K + 1 parts. Six passes resolve all 16 bits (see `Number of
candidates`_). The first pass also reads and clears the meter words and
updates the smoothed demand.

Because the sum only grows with *F*, the search returns the largest fitting
share for any K from 6 to 16. K changes the area and the number of adders,
not the rates.

Example
^^^^^^^

Take a link with a capacity of 100,000 bytes per interval (C = 50,000 units)
and two weight-1 flows. Flow A sends a steady 10,000 bytes per interval and
flow B is backlogged and limited. A's search demand is 5/4 of 5,000 units, or
6,250 units, so the sum is 6,250 + F once F passes 6,250. With K = 6 the first
pass tests 9,362, 18,724, 28,086, 37,449, 46,811 and 56,173. The sum at
37,449 is 43,699, which fits, and the sum at 46,811 does not, so the next pass
searches from 37,449 in a range of 9,362. After six passes
F = 43,750. A gets 6,250 units (12,500 bytes) and B gets 43,750 units
(87,500 bytes), which together fill the capacity.

In the next interval A again counts 10,000 bytes. That is 80% of its
12,500-byte rate, below 7/8, so A stays on its smoothed demand. Without the
5/4 margin A would have been given just its 10,000 bytes, would have been
marked limited, and would then have taken half the link in the interval after.

Rate pass
~~~~~~~~~

After the last search pass a 128-cycle rate pass computes every flow's rate
as its grant at the final share, raised to a configured rate floor. The floor
lets an idle flow start sending, and the queue-depth term in the capacity
absorbs what the floors add up to. The rate pass writes each rate back as the
last rate (the old one becomes the previous rate) and streams it to the pins.
The four slices give four rates per cycle, one per link for the same
destination, on ``rate_valid``, ``rate_dest`` and ``rate_value``. The
partition also returns the four link enables that it sampled at its interval
start on ``rate_enable``.

Rate bus and cell builder
~~~~~~~~~~~~~~~~~~~~~~~~~

The rate pass sits at the same offset in every partition's interval, and the
partitions start their intervals 128 cycles apart, so their 128-cycle rate
streams follow each other without a gap. The rate bus runs along the spine
towards the cell builder at the east end. It has one register stage per
column, and each stage merges the bus from the west with the north and south
partition of its column. Only one partition streams at a time, so a stage
sees at most one valid beat.

A stream that enters in the west column passes four bus registers, and one
that enters in the east column passes one. To keep every stream the same
distance from the builder, a column's entry passes one extra register for each
column that lies west of it (none in the west column, three in the east
column). Every stream is then four registers from the builder, and the eight
streams arrive back to back. The bus carries the destination group with the
rates, and the builder frames cells from it rather than from a local count.

The cell builder collects four beats (16 rates, four destinations by four
links) into one 48-byte cell. The header carries the partition number, the
destination group, the interval number and a valid bit per link. The valid
bits come from ``rate_enable``. The interval number is captured for each
partition at that partition's interval start, because most partitions'
cells leave after the unit's interval number has moved on. A CRC-32 (IEEE 802.3) closes the cell, which leaves as three
128-bit beats in every four cycles. An output FIFO of four cells takes only
complete cells, and a cell that finds no room is dropped whole and counted.

Register ring and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software reaches the unit over an 8-bit register ring on a separate clock
(``ring_clk``, 10 ns, asynchronous to ``clk``). The ring node at the west end
of the spine decodes frames in the ring domain and makes each register access
in the core domain through a request/acknowledge toggle handshake with held
data. Each reset is synchronized into the other domain and clears that side's
handshake state as well. After either reset the receiving side takes the
synchronized request as already seen, so no access is repeated or made from
cleared data, and the ring answers busy while the core side is in reset.

The link configuration (link rate, queue shift, minimum capacity, EWMA shift,
rate floor and enable) is written into shadow registers and copied into a
column bank by a single commit write per link. A partition samples its bank
at its interval start, so it always sees a whole set. There is one bank per
column, placed beside the partitions that it drives as static wires. The banks
are always on and keep their contents through a power cycle, except the
enables, which are cleared at power-down because the weights are lost with
``VDD_RE``.

Weight writes travel on a registered bus along the spine to the partition,
which queues up to eight of them and applies them one per cycle in its idle
window. A weight that changed between two passes would break the search, so
the queue is applied nowhere else. The unit holds eight credits per
partition, takes one for each write that it sends, and refuses a write when
none is left or when the partitions are not running. The partition returns a credit pulse on ``weight_credit`` for
each write that it applies.

Power sequencer and clamps
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition output passes a clamp in the unit, an ordinary AND gate that
holds the output at 0 while the clamp is closed. The clamps are in two groups.
The ``part_ready`` clamps open as soon as the partitions have been held in
reset with ``power_good`` high, since their outputs are then at reset values.
The data clamps open only when all eight partitions have cleared their
memories, and then at a four-cycle group boundary. ``test_mode`` forces every clamp open.

For power-down the system raises ``power_down_req``. The sequencer closes the
data clamps on a four-cycle group boundary, so that no cell is built from
clamped zeros, puts the partitions in reset, clears the link enables, and
raises ``power_down_ack``. The system may then switch ``VDD_RE`` off. For
power-up it restores ``VDD_RE``, raises ``power_good`` and only then lowers
``power_down_req``. The sequencer acts on the levels of the two signals, not
on their edges, so a core reset in any state leads to the same power-up. It
holds the partition resets for 32 cycles, releases them, and each partition
writes zero to all 128 words of its 12 macros (128 cycles) before it raises
``part_ready``. The states and their exits are listed in the interface
specification (section Power sequence).

While a partition is held in reset the unit reloads its eight credits, and a
weight write that is still on its way to the partition is discarded. Without this a power cycle would lose
credits and leave later writes refused for ever.

Levels, modes, clocks and resets
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - item
     - name
     - notes
   * - unit
     - ``eru``
     - always-on logic, eight partition instances
   * - partition
     - ``rate_partition``
     - hardened once, placed as ``u_partition_0`` to ``u_partition_7``
   * - core clock
     - ``clk``
     - 1.2047 ns in ``func`` and ``capture``, 10 ns in ``shift``
   * - ring clock
     - ``ring_clk``
     - 10 ns in every mode, asynchronous to ``clk``, unit only
   * - core reset
     - ``rst_n``
     - active low at the pin, synchronized in ``clk``
   * - ring reset
     - ``ring_rst_n``
     - active low at the pin, synchronized in ``ring_clk``, unit only
   * - modes
     - ``func``, ``func_re_off``, ``shift``, ``capture``
     - ``func_re_off`` (partitions off, clamps closed) exists only at the unit

Every flip-flop that is reset uses a synchronous reset, because the ASAP7
scan flip-flop (SDFH) has no asynchronous reset. Each reset pin passes a two-stage
synchronizer in its domain, and in ``test_mode`` the synchronizer is
bypassed so that capture can control the reset. The partition's ``rst_n`` is
driven by a register of the power sequencer in the ``clk`` domain.

Every clock gate in front of registers has its enable forced on while its
domain's reset is asserted. A synchronous reset needs clock edges, and a gate
that stays closed through reset would leave its registers unknown into the
memory clear. The register files' port gates (section Register-file port
clocks) are not forced on, because nothing behind them has a reset.

What each reset does alone, and its minimum length, is given in the interface
specification (section Resets). Both lengths are counted in ``ring_clk``
cycles, the slower clock, and cover the synchronizer of the reset's domain and
the one that carries it into the other domain.

Schedule
--------

Unit interval
~~~~~~~~~~~~~

A free-running 10-bit counter in the unit counts ``clk`` cycles and a 16-bit
interval number counts its wraps. Partition *p* starts its interval when the
counter reads ``128p``, which the unit signals with an ``interval_start``
pulse. The partitions are therefore staggered by 128 cycles, and their rate
streams follow each other in order, partition 7 being followed by partition 0
of the next interval. The cells of partition *p* begin about 840 cycles after
its interval start.

Partition schedule
~~~~~~~~~~~~~~~~~~

Cycle numbers are those of the partition, counted from its interval start as
in the interface specification (section Partition schedule).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycles
     - work
   * - 0 to 7
     - bank swap, in-flight meter writes drain, configuration and queue depth sampled, capacity computed
   * - 8 to 817
     - six search passes of 135 cycles, pass *k* reading flows 0 to 127 in cycles ``8 + 135k`` to ``135 + 135k``
   * - 832 to 959
     - rate pass reads
   * - 836 to 963
     - rates at the pins and last-rate writes, L = 4 cycles after each read
   * - 964 to 1023, 0 to 7
     - idle window, in which queued weight writes are applied and the allocator clocks are gated

The idle window starts only after the last last-rate write. A weight write
then cannot share a cycle or a word with the rate pass, and the gated clocks
cannot cut off the last destination group. The window is 68 cycles long, which
leaves ample room for a full queue of eight writes.

Pass pipeline
~~~~~~~~~~~~~

The path from a macro read through ``w × F``, the minimum and the 24-bit add
does not fit one cycle, so a pass is pipelined.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - 0
     - macro read
   * - 1
     - read data registered
   * - 2
     - ``w × F_k`` for every candidate, registered
   * - 3
     - minimum with the search demand and the clip, registered
   * - 4
     - running-total add, one 24-bit add per candidate per cycle
   * - 5 to 7
     - after the last flow: pass-end selection and the next pass's candidates

The first read of a pass follows the last read of the one before by 8 cycles,
which gives the 135-cycle pass (128 reads and 7 cycles of turnaround). The
rate pass uses the same front end, and its rate is registered at the pin in
stage 4, which is where L = 4 comes from.

Number of candidates
~~~~~~~~~~~~~~~~~~~~

Each pass cuts the range into K + 1 parts, so six passes resolve the whole
range of 65,536 values when ``(K + 1)^6 >= 65,536``. This holds for every K
from 6 (``7^6 = 117,649``) and fails at 5 (``6^6 = 46,656``). The six passes
take 810 cycles whatever K is.

K may be set from 6 to 16 after the first synthesis, to the value that comes
nearest the first plan of 28,000 cells per partition. The candidate arithmetic (K multipliers,
minimums and 24-bit adders in each of four slices) grows with K,
which makes K the main lever on the partition's size. The first synthesis
gave 40,713 cells at K = 8, and K = 6, the smallest legal value, is the
nearest, so K is 6. The run record of the first synthesis keeps the counts.

Size
----

The first plan gave a partition 28,000 cells and the unit's own logic 17,000,
and the locked limits of 56,000 and 34,000 cells are twice those figures. Both
levels came out larger. The plan now follows the second full pass (commit
531bcda), from its synthesis reports and its growth from synthesis to the
routed layout, rounded up to the next 500 cells. The limits stay as locked.
Routed counts leave out the tap and row-end cells.

.. list-table:: Cells of each level
   :header-rows: 1
   :widths: 24 15 15 16 15 15

   * - level
     - first plan
     - after synthesis
     - routed, second pass
     - plan
     - locked limit
   * - partition
     - 28,000
     - 34,135
     - 36,110
     - 36,500
     - 56,000
   * - unit's own logic
     - 17,000
     - 29,336
     - 31,199
     - 31,500
     - 34,000
   * - whole unit
     - 241,000
     - 302,416
     - 320,079
     - 323,500
     -

The cell counts after synthesis come from the flow's synthesis reports
(``1_synth_cells.txt`` of each level), and the split by module below from
the flop names of the synthesized netlists. The shares of the logic between
flops come from a scratch synthesis of each level on the frozen RTL (commit
43e15c0) with the flow's script and the hierarchy kept, which is not part of
the flow. It gives 37,944 cells for the partition and 34,485 for the unit,
11% and 18% more than the flat netlists, because no logic merges across
modules.

Partition
~~~~~~~~~

The candidate lanes make the difference. The first plan counted on the
default K = 8, which synthesized to 40,713 cells. At K = 6, the smallest legal
value, the partition has 34,135. The step of 6,578 cells for eight lanes puts
a lane at about 820 cells, so the 24 lanes (K in each of four slices) hold
about 19,700 cells, 58% of the partition. The run with the hierarchy kept
gives them 56%. Each lane carries the pass pipeline of its candidate in its
own registers: the candidate (16 bits), the product ``w × F_k`` (20 bits),
the flow term, which is the smaller of the product and the search demand
(17 bits), and the running total (24 bits). These make 1,884 of the
partition's 4,269 flops. The share selection with its divider
adds 388 flops and about 12% of the cells.

From synthesis to the routed layout the partition grows by 1,975 cells (6%).
Repair removes all but 8 of the 2,310 buffers that synthesis inserts and puts
in its own.

.. list-table:: Partition cells on the routed layout, second pass
   :header-rows: 1
   :widths: 60 40

   * - cells
     - count
   * - from synthesis
     - 31,833
   * - hold buffers
     - 1,846
   * - repair during placement
     - 1,771
   * - timing repair (rebuffered and cloned)
     - 246
   * - slew and length repair
     - 228
   * - clock tree
     - 178
   * - scan port buffers
     - 8
   * - total
     - 36,110

Scan insertion swaps every flop for its scan twin and adds only the port
buffers. The partition has no clamps.

Unit
~~~~

The unit's own logic is mostly registers that the first plan did not size:
6,936 flops, and 0.146 µm² per cell against the partition's 0.128 µm². The
link configuration is held twice. The register file keeps the shadow copy
that the ring writes (1,824 flops) beside the link drop counters (256), and
the four column banks keep the committed copy that drives the partitions
(1,856). The four-cell output FIFO has 1,406 flops, the rate bus 775 (the
delay registers that put every partition four registers from the builder)
and the cell builder 447. In the run with the hierarchy kept the register
file has 37% of the cells, the cell FIFO 24%, the column banks 18%, the cell
builder 9% and the rate bus 7%. The clamps on the outputs of the eight
partitions add 832 cells, 104 for each partition.

From synthesis to the routed layout the unit grows by 1,863 cells (6%). As in
the partition, repair replaces nearly all of the 3,003 buffers of synthesis.

.. list-table:: Unit cells on the routed layout, second pass
   :header-rows: 1
   :widths: 60 40

   * - cells
     - count
   * - from synthesis
     - 26,417
   * - repair during placement
     - 2,237
   * - port buffers
     - 1,265
   * - hold buffers
     - 698
   * - clock tree (trunk, H-tree, column taps, ring clock)
     - 328
   * - slew and length repair
     - 179
   * - timing repair (rebuffered and cloned)
     - 65
   * - scan port buffers
     - 10
   * - total
     - 31,199

The unit's logic stays 2,800 cells below its locked limit on the layout, so a
change that adds registers to the unit needs its count checked against it.

Floorplan
---------

Outline
~~~~~~~

The die is a 2:1 rectangle. The two rows of four partitions lie north and
south of a spine that holds the unit's own logic, and the north row is
mirrored (MX) so that every partition has its link edge outward and its spine
edge inward. Channels between partitions are at most 10 µm (c), and a margin
of about 5 µm (e) along the die edges holds the port buffers.

A partition's core is sized for 53% utilization, counted as standard cells
plus macros over core area on the final layout. The twelve macros are
8.36 × 33.6 µm and stand in four columns of three, 100.8 µm tall. The least
partition height H is the columns plus a band of at least 8 µm for the logic
along the spine edge. With a partition of W × H, the 2:1 outline gives

.. code-block:: text

   die width   4W + 3c + 2e
   die height  2H + S + 2e
   2:1         4W + 3c + 2e = 2 (2H + S + 2e)
   spine       S = 2 (W - H) + 1.5c - e

The spine must be 15 to 30 µm wide to hold the unit's logic. H is therefore
set from the outline and not from the columns alone. We take the least H that
fits the columns and the band, and W - H then sets the spine.

The estimate below takes the first plan's 28,000 cells at 0.12 µm² per cell.

.. list-table:: Outline from the planned cell count
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - standard cells
     - 28,000 × 0.12 µm² = 3,360 µm²
   * - macros
     - 12 × 8.36 × 33.6 µm² = 3,371 µm²
   * - partition core at 53%
     - 6,731 / 0.53 = 12,700 µm²
   * - H
     - 109 µm (100.8 µm of columns and an 8.2 µm band)
   * - W
     - 12,700 / 109 = 116.5 µm
   * - S (c = 10 µm, e = 5 µm)
     - 2 × 7.5 + 15 - 5 = 25 µm
   * - die
     - 506 × 253 µm

Each 0.01 µm² per cell moves S by about 9.7 µm at this H. The spine stays
within 15 to 30 µm for 0.110 to 0.125 µm² per cell. Above that range H is
raised. Below it the least H leaves a spine under 15 µm, which would have to be
settled in the floorplan. The cell area that counts is the one on the final
layout, including the buffers that placement and clock tree synthesis add. The
first synthesis's figures replace this estimate, and its record in the run
records (runs/) gives the outline that the floorplan scripts use.

The floorplan now sizes the partition from measured figures. On the second
full pass the standard cells grew 7.8% from the scan netlist (4,681 µm²) to
the routed layout (5,048 µm²), so the core is sized for 8% growth, and the
unit's die area goal of 161,500 µm² caps W, because the die is 4W + 3c + 2e
wide and half that high.

.. list-table:: Outline from the measured figures (third full pass)
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - standard cells after synthesis
     - 34,135 cells, 4,370.1 µm² (0.128 µm² a cell)
   * - scan flops (4,269 swapped)
     - 311.2 µm² more
   * - final cell area at 8% growth
     - 5,055.8 µm²
   * - partition core at 53%
     - (5,055.8 + 3,370.8) / 0.53 = 15,899 µm²
   * - W, capped by the die area goal
     - 130.95 µm (die 568.1 µm wide at c = 9.99 µm, e = 5.02 µm)
   * - H
     - 121.5 µm (450 rows)
   * - partition outline (0.54 µm core margin)
     - 132.03 × 122.58 µm
   * - S
     - 2 × (132.03 - 122.58) + 1.5c - e = 28.9 µm
   * - die, as drawn with c = 9.936 µm
     - 567.97 × 283.99 µm, 161,297 µm²
   * - utilization on the final layout
     - 52.94% (5,052 µm² of cells and taps)

The unit draws its channels a site under 10 µm, because ``place_macro`` moves
each partition by up to 12 nm onto the tracks of its pins.

Inside a partition
~~~~~~~~~~~~~~~~~~

We describe the partition as drawn for the south row, with its link edge to
the south and its spine edge to the north. The macro columns stand flush with
the south edge. Each column (meter A, meter B and demand) belongs to one link
slice and turns its pin edge (M4, all 210 signal pins on one side) towards that
slice's logic.

.. list-table:: Macro columns from west to east
   :header-rows: 1
   :widths: 16 16 68

   * - column
     - orientation
     - pin edge faces
   * - 0
     - FN
     - east, towards the logic of slices 0 and 1
   * - 1
     - N
     - west, towards the logic of slices 0 and 1
   * - 2
     - FN
     - east, towards the logic of slices 2 and 3 (back to back with column 1)
   * - 3
     - N
     - west, towards the logic of slices 2 and 3

The two outer columns have their backs to the channels. A band of rows above
the columns, along the spine edge, holds the rate output registers, the
sequencer and the configuration inputs, and joins the two logic regions.
Every macro pin edge has a keep-out of about 2 µm and room for hold buffers.
In the estimated outline each logic region is about 37.5 µm wide and 100.8 µm
tall, and with the band the standard cells fill their area to about 40%.

Unit logic in the spine
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - logic
     - place
     - reason
   * - ring node, register file, power sequencer
     - west end
     - near the ring, power control and test ports
   * - interval timer
     - centre
     - central to the eight ``interval_start`` pins
   * - configuration banks
     - one per column
     - short static wires to the two partitions of the column
   * - clamps
     - beside each partition's spine edge
     - registered partition outputs enter the clamp directly
   * - rate bus
     - along the spine
     - one register stage per column, flowing east
   * - cell builder, output FIFO
     - east end
     - near the control-cell ports
   * - port buffers
     - die edges
     - one buffer at every switching port

The rate bus crosses about 500 µm of spine and the weight bus nearly as far.
Both get further register stages where placed timing needs them.

Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - unit interface
     - side
   * - ``clk``, ``rst_n``
     - southwest corner (west edge, south end)
   * - links
     - links 0 to 15 north and 16 to 31 south, each beside its partition slice
   * - control cells
     - east
   * - ring, power control, test
     - west

A partition has its four links on its outer edge (132 pins) and all other
pins on its spine edge (341 pins, with ``clk`` and ``rst_n`` at the middle).
Every partition output leaves a flip-flop and every input enters one, so
boundary paths are short and the clamps sit on registered signals. Partitions
route up to M6 and the unit up to M7.

Clock
-----

``clk`` comes from the link receivers' PLL and enters at the southwest
corner. A trunk runs north along the west margin into the spine and east to
the spine centre. From there an H-tree in the spine reaches the eight
partition clock pins, each at the middle of its partition's spine edge, with
equal wire length. In the estimated outline the branch points of the tree lie
on the channel centres at 126.5 µm and 379.5 µm from the west edge, and each
partition pin is about 200 µm of wire from the spine centre.

The trunk and the two H-tree branches have a BUFx24 every 150 µm and route on
M6 and M7 at three times the width and twice the spacing. Twice the width is
not allowed there, since the deck forbids an even multiple of the minimum
width across a wire's end (M6.W.3 and M7.W.3 at short jogs). Their routes are
drawn from the plan, not left to the global router: M7 up the west margin, M6
along the spine, a short M7 jog between a buffer's row and its run, and a via
stack at each pin. Each horizontal run takes a gcell row of its own, the
nearest to its buffers that the grid's M6 straps leave open, that no
overlapping run holds and in which no other net of the trunk has a pin
within its span, because a run that passes another net's via stack was
pushed onto M4 and M5 by the detailed router. On the present outline the
climb's last step runs in the buffers' row, the trunk's second and third
nets and the east branch one gcell row (0.57 µm) north of it, the centre net
two rows south and the west branch two rows north. While the other nets
are routed globally, each run's gcells are blocked on the run's layer, so
that no signal net has a guide there and the wide rule finds its spacing
free on both sides; the blockages are removed before detailed routing.
Without them, signal wires on the tracks beside a run pushed a trunk net
onto M4 and M5 for 8 µm in a trial of the two-rows-taller partition. The
detailed router routes these nets inside their guides. The final
trunk report fails a net whose M6 run or M7 climb strays from its plan by
more than 2 µm and 5%, or that has more wire on M1 to M5 than its via stacks
(2 µm a pin) and its jogs, which the router may take on M5. On M4 and M5 with a buffer every
100 µm, nine buffers of about 33 ps each put the partition pins at 392 ps
(second full pass); the stage table of each pass is in its run record.

The unit's own registers hang on taps of the same tree, delayed to match the
partitions' internal latency, so that the whole unit sees one clock. The
macros' clock pins hang below their partition's register root and not on a
tree of their own that the tree builder would clock early. The ring clock has
a small separate tree at the west end.

Inside a partition the tree builder runs without obstruction avoidance and
without dummy loads. Its root buffer drives the four clock gates and the root
of the register tree side by side, so that gated and free branches start
together, and the second-level buffers are placed at the centre of their
loads, where they are made BUFx16f. Left to itself, the builder stacked those
buffers beside the middle macro columns, hung the far leaves on up to 95 µm of
unbuffered wire and spread the sinks over 97 ps. The register files have a
root of their own beside the register root, one branch buffer for each macro
column and a leaf buffer for each register file. The partition's timing-view
session writes the mean latency from the ``clk`` pin to its 4,293 sinks,
without derates and with the clock transition that the H-tree delivers
(187.8 ps at SS on the fourth pass). In the unit each column has one tap
buffer with a tree below it. BUFx4 delay stages ahead of the tap put the mean
arrival of the column's registers that far behind its partition pins,
measured without derates as well. Each column takes the whole number of
stages just below or above its own target, and of those choices the unit
takes the one whose mean over all its registers lies nearest the target,
because the port budgets count from that mean. A column whose tree is deeper
than the target by more than half a stage taps the H-tree branch ahead of its
column buffer instead. A register that the tree builder hangs on a net that
also drives the next level's buffers is moved behind a leaf buffer of its
own. In the partition such a register moves to the nearest leaf net of its
own tree instead: the first build with gated register-file clocks had one
register 127 ps behind the pin at SS, 30 ps before every other.

.. list-table:: Insertion delay at the slow corner
   :header-rows: 1
   :widths: 50 50

   * - segment
     - budget
   * - unit port to partition clock pins
     - 320 to 370 ps
   * - partition clock pin to its sinks
     - 170 to 210 ps
   * - total insertion, every register and macro
     - at most 595 ps
   * - skew over all registers of the unit, measured flat
     - at most 100 ps

The two segments add up to 490 to 580 ps, which leaves 15 ps to the insertion
limit and a spread of 90 ps inside the skew limit. The unit's taps aim at the
same 490 to 580 ps. The limit of 595 ps matches the link receivers, which are
clocked from the same source.

Register-file port clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 each port of a register file has a clock of its own. The
memory wrapper (``memory_128x64``) puts a ``clock_gate`` in front of each of
the macro's clock pins: the read gate passes ``clk`` to ``rclk`` in the cycles
in which ``read_enable`` is high, and the write gate passes it to ``wclk`` in
the cycles in which ``write_enable`` is high. Both enables keep driving
``ren_in`` and ``wen_in`` as before. Nothing changes at the partition's pins.

The reason is power. The register file view charges 1.345 pJ for each rising
and each falling edge on each of its two clock pins, whether the port is used
or not, which is 4.47 mW a macro at 830 MHz and made the 96 macros about 88%
of the unit's power at the peak workload in release 1.2. In the sign-off
workload a demand memory reads in 0.83 and writes in 0.27 of the cycles, and a
meter bank reads in 0.11 to 0.16 and writes in 0.14 to 0.19 of them
(`power recovery <../runs/power_recovery.rst>`_), so most port cycles carry no
access.

An idle port gets no edge. With ``read_enable`` low the macro keeps
``rdata_out``, as its model does on an edge with ``ren_in`` low, and with
``write_enable`` low no word changes. A port therefore behaves at its pins
as an ungated port whose enable is low. Read data of a cycle with a read
stays on ``rdata_out`` through the idle cycles that follow, and a read in the
cycle after a write to the same word returns the new word, as before.

The two gates of a macro no longer deliver one edge to both pins, so the order
of a read and a write to the same word in the same cycle is no longer fixed,
and the design must not make such a pair. Release 1.2 made one: the
allocator's first pass reads each meter word of the idle bank and clears it in
the same cycle. From release 1.3 the clear of a word is written one cycle
after its read, which the bank's idle write port allows, and the last clear
lands long before the bank counts again at the next interval start. The
counting read-modify-write and the demand memory's write-backs and weight
writes never meet a read of the same word in one cycle. An assertion in the
memory wrapper fails every bench run in which a read and a write of one word
meet in a cycle. The rule that such a read returns the old word stays in the
interface specification for the macro alone. The two gates of a macro are
placed side by side and drive equal loads.

The gate's latch follows the enable while ``clk`` is low and closes when
``clk`` rises, so an enable must settle before the rising edge at the gate's
own clock pin, which lies one gate delay ahead of the macro's clock pin. The
wrapper instantiates the ``clock_gate`` of every other gate (ICGx1), which
takes 145 ps into a 25 fF macro clock pin at SS with 250 ps of slew. The tree
stage therefore makes the register-file gates ICGx4 in the flops' LVT, which
takes 50 ps with 53 ps of slew at SS (37 ps at TT, where the clock pins are
held to 60 ps). At SS that gate takes 44 to 52 ps of setup at transitions of
5 to 40 ps, while the register file view asks 50 ps of setup (55 ps with its
10% derate). An enable therefore has 39 to 47 ps less time than at ``ren_in``
or ``wen_in``, and we budget 56 ps (61 ps against the underated view). These figures rest on the
typical-only view and are estimates. Each enable comes from the slice's and
the sequencer's registers through a few gates. The gate's setup must be met
in every mode and corner, with no exception. An enable that settles too late
can give the macro a late or narrow edge, whose effect on the macro is not
defined, so it is a failure and not a lost access. Hold at the gate is easier
than at the macro, since the gate's clock comes earlier.

``scan_en`` drives the gates' test enable, as it does for every other clock
gate. In shift both ports see every edge, as the ungated ports did, so the
register files take whatever the shifting enables ask for, as before. In
capture the gates follow their enables. The register-file gates are the one
exception to the rule that a clock gate is forced on while its domain's reset
is asserted (section Levels, modes, clocks and resets): nothing behind them
has a reset, and an edge with the enable low changes nothing. The memory
clear after each reset raises every write enable for 128 cycles, which opens
the write gates and overwrites every word, also after power-up, when the
gates' latches start unknown. A power-down loses every macro's contents
whether the gates are open or not.

The gates take the place of the register files' leaf buffers in the
partition's tree: each column branch of the register-file root drives the six
gates of its column, and each gate, placed beside its macro's clock pins,
drives one pin. The budget of the partition pin to its latest sink (170 to
210 ps at SS) covers the register-file clock pins behind the gates, so the
column branches must deliver the clock to the gates about 50 ps earlier than
to the old leaf buffers' loads, and the flat limits (insertion within 595 ps,
skew within 100 ps at SS and FF) cover them too. The layout check fails a
register-file clock pin that is not driven by a gate of its own within 8 µm,
or whose two gates lie more than 5 µm apart.

With gating, a macro draws 2.23 mW for each port that is clocked in a cycle,
so its power follows its access rate. The grid is still held to the
requirements' peak load of 1.5 mW a macro: the IR analysis takes every macro
at no less than 1.5 mW. The least-used meter bank of the sign-off workload
(0.10 reads and 0.13 writes a cycle in release 1.2) draws 0.63 mW with its
leakage, so the partition's power configuration adds 0.87 mW to every copy
(``macro_mw``), and sign-off's power and IR runs both carry it. The power
figure of a partition is then the view's energy plus 12 × 0.87 = 10.44 mW,
and the unit's 96 × 0.87 = 83.52 mW, and release 1.3's power goals are set
on the view's energy alone (30.9 mW a partition, 252.4 mW for the unit).
Release 1.3 reads 23.12 mW and 195.73 mW there, estimates on the typical-only
view, and its register-file clock pins lie 161.9 to 177.5 ps after the
partition pin at SS. In the
cycles in which a macro's two ports are both clocked it draws 4.47 mW, as
every macro did in every cycle before gating. Static IR averages that over the
interval, and the analysis does not cover the drop in such a stretch.

Power
-----

The UPF has two domains at 0.7 V nominal with a shared VSS:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - domain
     - supply
     - contents
   * - PD_RE
     - VDD_RE
     - the eight partitions
   * - PD_AON
     - VDD_AON
     - the unit's logic, with the clamps listed as isolation cells

Bumps lie on a 50 µm grid aligned to the centre line of the spine. VSS takes
alternate sites, and the other sites carry VDD_RE over the partitions and
VDD_AON along the spine. Each partition has a grid of M1 and M2 rails
and M5, M6 and M7 straps, with its supply pins on M7. The M5 straps cross the
macros to reach their M4 supply pins. The unit has a VDD_AON grid in the spine,
the channels and the margins, and carries VDD_RE, VDD_AON and VSS on M8 and M9
from the bumps down to the partitions' M7 pins.

The unit grid is built as follows:

.. list-table:: Unit grid
   :header-rows: 1
   :widths: 15 85

   * - layer
     - straps
   * - M1, M2
     - rails of the unit's rows
   * - M5, M6
     - VDD_AON and VSS pairs at 5.4 µm, 0.12 µm (M5) and 0.288 µm (M6) wide
   * - M7
     - VDD_AON and VSS pairs, 0.544 µm wide, at a fifth of a partition column
       (29 µm). One pair runs on each channel's centre line and one along the
       west margin over the full height. The east margin has VDD_AON, VSS and
       VDD_AON over the full height, because the output FIFO's registers
       spill into it beside the east partitions, where VDD_AON dropped 1.82%
       with a single pair. The partitions cut the others into pieces in the
       spine and short stubs in the north and south margins.
   * - M8
     - 1.6 µm pairs at 4 µm: VDD_RE and VSS over each partition row, VDD_AON
       and VSS in the spine and in the north and south margins
   * - M9
     - 1.6 µm straps, seven in every 14 µm: three VSS, three VDD_RE and one
       VDD_AON

M8 reaches M6 only through the M7 straps. A direct stack from M5 to M8 leaves
an M6 pad as tall as the M8 strap (1.5 µm, against M6's width limit of
0.64 µm) and an M7 pad that does not enclose its cut, so the grid has none.
Most of M9 goes to VDD_RE and VSS, which carry the partitions' current
(about 0.8 A at peak), while VDD_AON carries about 17 mA. The port buffers in
the margins and the cells at the east and west ends are fed by the margin M8
pairs and the M7 pairs, where the first grid fed them over long M5 and M6
straps only (6.0% drop on VDD_AON and 4.1% on VSS).

Peak load is the workload in which every link sends minimum-length (64-byte)
descriptors at one per four cycles and all partitions sweep, with each macro
at 1.5 mW. The register file view has no access energy, so the macro figure is
set from the access rate. The busiest macro is the demand memory, which is read
in all six search passes and the rate pass (896 reads) and written in the first
pass and the rate pass (256 writes), 1,152 accesses in 1,024 cycles. A meter
bank sees a read and a write per descriptor (at most one every four cycles)
and the first pass's read and clear, about 0.6 accesses a cycle. At 830 MHz
the demand memory makes about 930 million accesses a second, so 1.5 mW
allows 1.6 pJ for a 64-bit access at 0.7 V. We take that figure for every
macro, which overstates the meters. The view does state 1.345 pJ for every
edge on each of its two clock pins, which comes to 4.47 mW a macro at 830 MHz
whether it is accessed or not. That is three times the 1.5 mW, so up to release 1.2 the
power and IR analyses used the view's figure alone and added nothing for
accesses, which kept them on the safe side of peak load. From release 1.3 the
port clocks are gated and the view's energy follows the port use, so every
macro is held at 1.5 mW or more (section Register-file port clocks). Peak power density is then about 3 W/mm², and the macros alone give
about 1.3 W/mm² (18 mW per partition over the partition and its share of the
channels). A VDD_RE bump feeds about 5,000 µm², or some 15 mW at peak.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 50 50

   * - item
     - limit
   * - whole path at 1.25 times peak load
     - 3%
   * - whole path at peak load
     - 2.4%
   * - within a partition
     - 0.6%
   * - unit grid, bumps to partition pins
     - 1.8%

The drops of the two levels add, so the limit is shared between them. Each
VDD_RE bump feeds a dense load, so M8 and M9, which carry no signals, are
built wide and dense. The IR analysis is given one source point per strap
crossing under each bump. An IR run on the first
full layout checks the split before the grid is frozen.

Test
----

Scan is mux-D with SDFH cells, which the project's own scripts swap in and
stitch after synthesis. Each partition has four chains. The unit has four
chains on ``clk`` and one on ``ring_clk``, 37 chains in all at the unit pins.
No chain crosses a clock domain or ends on the first stage of a
synchronizer. Each of the unit's chains ends on a register that reset sets,
because its last register drives ``scan_out`` in every mode, and a chain
that ended on a ring address register left ``scan_out[33]`` unknown after
reset in the clamp simulation. ``scan_en`` drives the clock gates' test enable, and
``test_mode`` opens the clamps and bypasses the reset synchronizers. Shift
runs ``clk`` and ``ring_clk`` at 10 ns, and capture runs at the functional
period.

Timing budgets
--------------

Every figure is for the slow corner (SS, 0.63 V, 100 °C) unless noted.

Unit ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - budget
   * - input delay (links, ``cell_ready``, power control, test)
     - 480 ps
   * - output delay (control cells, ``power_down_ack``, ``scan_out``)
     - 600 ps
   * - ring ports, against ``ring_clk``
     - 4.5 ns
   * - clock uncertainty
     - 36 ps setup, 8 ps hold
   * - on-chip variation
     - 5% derate, early and late, on cells and nets
   * - macros (typical-only Liberty)
     - 10% derate

The macros have only a typical view, so every figure on a path through a
macro is an estimate. Port budgets count from the mean clock arrival at the
registers, so the insertion delay does not enter them.

Partition ports
~~~~~~~~~~~~~~~

The partition's budgets follow from the unit's. One cycle is 1,204.7 ps, and
after the 36 ps setup uncertainty 1,168.7 ps are left for the two sides of a
boundary path together. The 5% derate then applies to the delays on each side.

The link inputs come straight from the unit ports. The outside world takes the
unit's 480 ps and the unit adds its port buffer and the wire to the partition
pin (80 ps), so the partition sees 560 ps of input delay. Its path from the
pin to the input register then has 608.7 ps, which allows about 580 ps of
delay before the 5% derate.

Every other partition input and output crosses the boundary register to
register, with the unit's clamp or wire in between. The partition's side is
one clock-to-output and a short wire to the pin (or a pin to a flip-flop), so
it gets the short share. The unit's side carries the clamp and the spine wire,
so it gets the rest. At the partition pins this gives 700 ps of input or output
delay, and the partition keeps 468.7 ps, which allows about 446 ps of delay
before the derate.

.. list-table:: Partition pin budgets
   :header-rows: 1
   :widths: 34 22 22 22

   * - pins
     - delay at the pin
     - partition side
     - unit side
   * - ``link_*`` inputs
     - 560 ps input
     - 608.7 ps
     - 480 + 80 ps
   * - ``scan_in*`` inputs
     - 900 ps input
     - 268.7 ps
     - 900 ps
   * - ``scan_out*`` outputs
     - 1,020 ps output
     - 148.7 ps
     - 1,020 ps
   * - every other input
     - 700 ps input
     - 468.7 ps
     - 700 ps
   * - every other output
     - 700 ps output
     - 468.7 ps
     - 700 ps

The unit's scan ports sit on its west edge, so a chain of the far columns
crosses up to 450 µm of the unit before it reaches its partition. The
partition's chains are therefore folded: each walks down the west half of its
group from the spine edge and back up the east half, so it starts and ends
beside its pins, and the scan pins keep only 268.7 ps. A scan output keeps
148.7 ps. Each scan port's buffer is placed at its pin, and the output's
buffer (BUFx4f) drives the unit's wire alone. With the buffer at the chain's
last register, a resized BUFx3 drove 45 µm inside the partition and the
unit's wire as one net, and the view timed that scan output at FF 1.15 ps
faster than flat timing did. Its path leaves the far partitions' spine edge through the clamp and
some 560 µm of repeaters to the west edge, which took 398 to 415 ps in the
unit ahead of the ports' 600 ps output delay. With 268.7 ps here, the first
build of release 1.3 ended partition 7's chain 2 on a register with 13 fF of
functional load, 163 ps after the mean clock, and the unit missed setup at
``scan_out[30]`` by 22.7 ps. A chain's end on a late leaf took 128 ps.

The split takes the two registers as clocked alike. The skew between them is
held by the flat timing run, not by either budget.

The unit's side of a scan path is long at every corner, so the unit also
keeps 100 ps of the scan inputs' hold budget: the partition's SDC gives
``scan_in*`` a minimum input delay of 100 ps, and the unit's hold repair meets
the view's hold value on its own side. With 0 ps there, the partition's hold
repair put a 103 ps (SS) hold buffer behind ``scan_in[0]``, which the unit's
longest scan path then lacked.

The other inputs but the link inputs and the test controls leave a unit
register, and its clock-to-output and the spine wire always come before the
pin. In release 1.3's flat timing (commit 6b42e0f) their earliest change
reached the first load behind the pin 27.2 ps after the partition's mean
register clock at FF and 67.2 ps after it at SS. With a minimum input delay
of 0 they took 485 of the partition's 760 hold buffers behind its input pins
(459 on ``cfg_*``), for delay that the unit's side adds anyway. Their hold
budget is therefore 20 ps, 7 ps under the earliest at FF, and the unit's
hold repair meets the view's hold value on its own side. The link inputs
come from the unit's ports through a port buffer, and the test controls are
held in every mode, so both keep 0.

The unit times the partitions by timing views that ``write_timing_model``
writes from the routed partition, one corner a session. The session reads
only the clock and the test controls (``constraints/rate_partition/views.sdc``),
because the model keeps whatever its last timing update computed: a driving
cell, the sign-off derates or the 10 fF output loads would enter every arc.
The model gives each check a single value for the input transition of its
session, and a pin's transition moves every check by about a third of itself
(37 ps of setup at 100 ps, alike at every pin and corner). The view stage
therefore writes the model at 0, 25, 50 and 100 ps and turns each setup and
hold value into a table over the constrained pin's transition. Each data
input carries ``max_transition : 100``, the end of the table. The clock pin
is driven with the transition that the H-tree delivers there (28 ps at SS,
23 ps at TT, 21 ps at FF on the third pass), since an ideal edge puts the
internal clock about 7 ps early at SS.

What the views still leave out is covered in the unit's SDC and, for hold, in
the views that the unit reads. The 5% derates inside the partition cost 14 to
22 ps of setup at the boundary, so the partitions' clock pins carry 40 ps more
setup uncertainty. In hold they act on the partition's clock tree and on the
paths behind each input, by an amount that depends on the pin's class. The
view stage therefore writes each corner's view twice: as
``write_timing_model`` gives it (``rate_partition_CORNER.lib``, which the
hand-off carries and from which the unit's own model is written), and with a
hold margin by pin class added to every hold check
(``rate_partition_margined_CORNER.lib``), which the unit's flow and sign-off
read, with the clock's own 8 ps of hold uncertainty at the clock pins. Up to
release 1.3 (commit 6b42e0f) one uniform 24 ps stood for every class. The
margins now come from that release's view comparison: each class keeps 3 ps
less pessimism than it showed there, at SS and at FF. The classes that a unit
port launches keep 24 ps at SS: their hold paths start at the port budget's
reference register, which lies in the unit in the view session and in a
partition in flat timing, and at SS the two moved 3 to 7 ps apart from one
layout to the next (`hold margins by pin class <../runs/hold_by_class.rst>`_).

.. list-table:: Hold margins of the partition's views, ps (TT takes the larger of SS and FF)
   :header-rows: 1

   * - class
     - SS
     - FF
   * - ``link_*``
     - 24
     - 8
   * - ``cfg_*``
     - 21
     - 15
   * - ``weight_*`` inputs
     - 21
     - 14
   * - ``interval_start``
     - 23
     - 15
   * - ``scan_in*``
     - 24
     - 6
   * - ``rst_n``
     - 22
     - 15

A view's clock-to-output arc
is the latest path to its pin, and flat timing finds the shortest path to the
same pin up to 10% earlier, so the views' arcs take a derate of 0.80 early and
1.10 late. The view comparison (``scripts/view_compare``) holds the views
against flat timing pin class by pin class.

The flow repairs hold with 20 ps to spare at the unit and 15 ps in the
partition, which covers the gap between the estimates and extraction on long
paths and the 4 to 6 ps by which a partition's hold reads worse in flat
timing. A scan shift hop from one register's ``QN`` to the next one's ``SI``
has 19 to 23 ps of hold slack at FF before repair, just under the unit's
margin, and in release 1.2 4,898 of the unit's 6,936 hops took a buffer at
the tree stage. Extraction put such a hop a median 1.6 ps and at the 5th
percentile 4.6 ps below its estimate, and a hop stays inside the unit's own
logic. From release 1.3 the unit repairs its ``SI`` pins in a pass of their
own to 8 ps, after the functional paths have been repaired to 20 ps with the
``SI`` pins out of hold timing. The ECO stage counts and repairs in the same
way. The layout check holds the unit's hold buffers to 2,838, half of release
1.2's 5,677.

Long paths
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - path
     - treatment
   * - macro read into the candidate arithmetic
     - read data about 240 ps after derate, multiply, minimum and 24-bit add about 930 ps together before wire, so the pass pipeline above registers each step
   * - rate bus along about 500 µm of spine
     - one register per column, more if placed timing needs them
   * - data clamp enable
     - fans out to 680 AND gates (85 outputs of each partition), registered near each partition if placed timing needs it

SLVT cells must stay under 28% of the cells of each level.

Verification
------------

A reference model of the rate computation, the cell format and the register
behaviour comes before the RTL, and both testbenches check against it. Each
testbench is self-checking and selects its run with ``+test=NAME``.

Unit testbench
~~~~~~~~~~~~~~

``eru_tb`` drives the unit at its ports and checks every cell against the
model.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - case
   * - ``workload``
     - every link sends 64-byte descriptors at one per four cycles to spread destinations (the peak load) and every cell is checked. The run prints ``FIGURE rates_per_interval``, which must be 4,096, and gives the activity for power
   * - ``reset_core``
     - ``rst_n`` alone at its minimum length, in mid-traffic and in every cycle of a ring access, then an access in the first cycle after release. One reset falls while the partitions are off, and power-up must then follow from the levels of ``power_down_req`` and ``power_good``
   * - ``reset_ring``
     - ``ring_rst_n`` alone in the same way, then writes whose first byte is sampled zero to three ring edges after the first edge that samples the pin high. The first two must be discarded with nothing written, and the other two answered done with the write made. Runs of six to nine bytes that start before the reset ends, with their last five bytes a whole write sampled from the edge at which it ends, must also be discarded with nothing written
   * - ``reset_both``
     - both resets together at their minimum length from a random start state
   * - ``power_cycle``
     - power-down in the middle of a rate group and power-up with ``power_down_req`` held until ``power_good``, checking that the enables are cleared, the credits reloaded and a weight write on its way discarded. While the partitions are off, 256 refused weight writes must leave ``WEIGHT_ERRORS`` at 255. Five power-ups are timed to the cycle (see below)
   * - ``four_cycle_rule``
     - descriptors one to three cycles apart, dropped and counted in ``LINK_DROPS`` over the ring, and fifteen reads of one link's ``LINK_DROPS`` while that link drops a descriptor in three cycles of every four, whose values must add up to the link's drops
   * - ``backpressure``
     - ``cell_ready`` held low and toggled, with whole cells dropped at a full FIFO and counted in ``CELL_DROPS``
   * - ``weight_credits``
     - a burst of weight writes past the eight credits of a partition, checking the refusals, ``WEIGHT_ERRORS`` and the returned credits. Then each partition in turn gets seven writes and an eighth aimed across the idle window in which the seven credits return, so that some writes are accepted in the cycle of a credit return, and every ``CREDITS`` register must read 8 afterwards
   * - ``commit_at_start``
     - commits and enable changes around a partition's interval start, with cell headers that carry the enables and interval number captured at that start
   * - ``ramp``
     - one busy flow among idle ones reaches the full link within a few intervals while the idle flows hold the floor, and a lone weight-1 flow at 511-byte descriptors gets the whole link
   * - ``allocation``
     - every register read back after reset, three full configuration sets written, read back and committed to every link so that every bit of every field decides a capacity, weighted flows covering every weight bit, probe flows at and just below the 7/8 threshold, and every register read as 0 after a core reset

The power-up timing follows from the interface specification. The sequencer
acts on the registered levels of ``power_down_req`` and ``power_good``, and
leaving ``reset`` or ``off`` takes one cycle. ``settle`` then lasts 32 cycles
with ``power_good`` high, the partition registers its ``rst_n``, and
``part_ready`` rises at the 128th edge after that. When the last of the two
levels is sampled in cycle *k*, ``part_ready`` is therefore high from cycle
*k* + 163. When ``power_good`` drops in ``settle`` and is sampled high again in
cycle *k*, the count restarts without the state change, and ``part_ready`` is
high from *k* + 162. A partition's first interval is the first that starts in
a cycle with ``part_ready`` high, and its first cell must carry that
interval's number. ``power_cycle`` places each power-up so that one partition
starts its interval in the first cycle with ``part_ready`` high or in the last
cycle before it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - power-up
     - partition
     - ``part_ready`` high from
   * - ``power_good`` rises after the core reset
     - 2
     - one cycle after its interval start
   * - ``power_down_req`` falls
     - 5
     - its interval start
   * - ``power_down_req`` falls
     - 2
     - one cycle after its interval start
   * - ``power_good`` returns after a drop in ``settle``
     - 7
     - its interval start
   * - ``power_good`` returns after a drop in ``settle``
     - 0
     - one cycle after its interval start

Partition testbench
~~~~~~~~~~~~~~~~~~~

``rate_partition_tb`` drives one partition at its pins and checks every rate
against the model.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - case
   * - ``workload``
     - every link at 64-byte descriptors one per four cycles, sweeping all destinations, for three intervals
   * - ``schedule``
     - rates in cycles 836 to 963 and in no other cycle, the last destination group included, and weight writes queued across the rate pass applied in the idle window
   * - ``reset``
     - reset in mid-interval, the memory clear, ``part_ready``, and nothing counted or sent before the first interval after the clear
   * - ``overflow_clip``
     - 18 flows of weight 16 and one of weight 1 on a capacity of 130,000 bytes, where the share must be 224
   * - ``steady_demand``
     - a flow at 10,000 bytes per interval beside a backlogged one on a capacity of 100,000 bytes, which must stay unlimited
   * - ``share_rise``
     - a limited flow whose share rises from 20,000 to 60,000 bytes per interval, which must stay limited
   * - ``four_cycle_rule``
     - a ``drop_pulse`` for every descriptor closer than four cycles to the last accepted one
   * - ``weights``
     - weights 1 to 16 on one link, with shares in proportion, eight weight writes applied in one idle window with eight credit pulses, and a ninth write that finds the queue full, which must bring no credit pulse and change no rate
   * - ``saturation``
     - a flow whose 5/4 demand passes 65,535 units below the limited threshold, and sets of weight-16 flows whose first-pass totals reach multiples of 2^16
   * - ``search``
     - random capacities (every queue shift, odd depths, the minimum capacity, a queue deeper than the rate), weights and backlogged sets, with capacities at the edges of the first two passes
   * - ``demand``
     - small flows over every EWMA shift, then large flows whose smoothed demand reaches bit 22

Model, mutants and coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has unit tests, among them the search for every K from 6
to 16, the clip against the wrapped total, and the lone weight-1 flow. CI runs
the sign-off groups ``lock``, ``design`` and ``bench`` on every landing, with
mutants from the first landing whose testbench passes and coverage from RTL
freeze on. CI also runs the flow through global placement of the partition,
the early sign-off check on every level, and the floorplan check, which holds
the placed design to the targets above (utilization, keep-outs, pin sides,
macro orientation, chains and routing layers).

Checks after layout
~~~~~~~~~~~~~~~~~~~

The sign-off tool does not measure a few targets. Short project scripts check
them on the final layout:

* a scan shift simulation through every chain
* a four-state reset simulation of the netlist (Icarus) in which no control
  output is unknown after reset
* a clamp simulation in which no unit output is unknown while every partition
  output is
* flat timing of the whole unit from each level's final netlist and
  parasitics, for the insertion delay, the skew over all registers and the
  boundary paths
* utilization, channel width and SLVT share

Each of these fails when it cannot run.

Run records
~~~~~~~~~~~

Figures from runs (cell counts, areas, slack, IR drop, power) are kept in the
run records in runs/, each filled in from the run that made it. The figures in
this document are planning estimates until those records replace them.
