Beechwood-ERU interface
=======================

This document gives everything that is visible at the ports and registers of the
unit (``eru``) and of its hardened partition (``rate_partition``). A verification
engineer should be able to build a checking model from it alone. Cycle numbers
are ``clk`` cycles unless a ring cycle is named.

Unit ports
----------

All core-domain inputs are sampled on the rising edge of ``clk``, and all
core-domain outputs change just after it. The ring ports belong to ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.2047 ns (830.08 MHz)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin and synchronized inside
   * - ``link_valid``
     - in
     - 32
     - descriptor valid, bit *l* for link *l*
   * - ``link_dest``
     - in
     - 224
     - destination of link *l* at bits ``7l+6 : 7l``
   * - ``link_length``
     - in
     - 288
     - length in bytes (1 to 511) of link *l* at bits ``9l+8 : 9l``
   * - ``link_qdepth``
     - in
     - 512
     - queue depth in bytes of link *l* at bits ``16l+15 : 16l``, sampled at each interval start
   * - ``cell_data``
     - out
     - 128
     - control-cell beat; byte *k* of a beat is ``cell_data[127-8k -: 8]``
   * - ``cell_valid``
     - out
     - 1
     - beat valid
   * - ``cell_ready``
     - in
     - 1
     - beat accepted when ``cell_valid`` and ``cell_ready`` are both high
   * - ``cell_first``
     - out
     - 1
     - first beat of a cell
   * - ``cell_last``
     - out
     - 1
     - third and last beat of a cell
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, synchronized inside
   * - ``ring_in_data``
     - in
     - 8
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - high on every byte of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ring byte to the next node, 0 between frames
   * - ``ring_out_frame``
     - out
     - 1
     - high on every byte of a frame
   * - ``power_down_req``
     - in
     - 1
     - system request to switch ``VDD_RE`` off, held high until ``VDD_RE`` is restored
   * - ``power_down_ack``
     - out
     - 1
     - partitions isolated and in reset; ``VDD_RE`` may be switched off
   * - ``power_good``
     - in
     - 1
     - ``VDD_RE`` is up and stable
   * - ``test_mode``
     - in
     - 1
     - scan test; opens every clamp and takes the resets straight from their pins, bypassing the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 37
     - chain inputs: bits ``4p+j`` are chain *j* of partition *p*, bits 32 to 35 the unit's ``clk`` chains, bit 36 its ``ring_clk`` chain
   * - ``scan_out``
     - out
     - 37
     - chain outputs, numbered as ``scan_in``

``power_down_req`` and ``power_good`` are slow system signals timed as
ordinary ``clk`` inputs and registered at the pin. ``test_mode`` is static and
is used unregistered, because it bypasses the reset synchronizers.

Descriptors
~~~~~~~~~~~

A descriptor is one cycle of ``link_valid[l]`` high, with its destination and
length on the same cycle. A link may send at most one descriptor every four
cycles. A descriptor that is sampled fewer than four cycles after the previous
*accepted* descriptor of the same link is dropped, a drop is counted in that
link's ``LINK_DROPS`` register, and the next descriptor is judged against the
same accepted one. A length of 0 is counted as 0 bytes.

Descriptors are counted only while the link's partition is running, which
starts at the first interval start after its memory clear and ends at the
next power-down or reset. Outside that time they are ignored and no drop is
counted. At a power-down, descriptors sampled up to the cycle in which
``power_down_req`` is sampled high are counted, those sampled four or more
cycles later are not, and those in between may be.

Intervals
~~~~~~~~~

A free-running 10-bit counter (the interval counter) counts ``clk`` cycles from
0 after the core reset, and a 16-bit interval number counts its wraps from 0.
The count is fixed by the release of the core reset. If E0 is the first
rising edge of ``clk`` at which ``rst_n`` is sampled high, the cycle that ends
at edge E(2+k) is the cycle in which the counter reads ``k mod 1024`` and the
interval number reads ``floor(k / 1024)``. Inputs sampled at that edge belong
to that cycle.

Partition *p* (links ``4p`` to ``4p+3``) begins each of its intervals in the
cycle in which the counter reads ``128p``. Interval *n* of partition *p* is
therefore unit cycles ``1024n + 128p`` to ``1024n + 128p + 1023``.

In interval *n* of partition *p*:

* descriptors sampled at the pins during interval *n* are counted in interval
  *n*, a descriptor sampled in the first cycle of the interval included;
* the queue depth sampled in the first cycle of interval *n* and the link
  configuration in force in that cycle are used for the allocation of
  interval *n*;
* the weights written before the idle window that precedes interval *n* are
  used;
* the rates computed in interval *n* are taken from the counts of interval
  *n - 1* and leave in control cells that carry interval number *n*.

Control cells
~~~~~~~~~~~~~

Each cell holds the 16 rates of one destination group (four destinations, four
links) of one partition, 48 bytes sent as three beats (bytes 0 to 15, 16 to 31
and 32 to 47) with ``cell_first`` on the first beat and ``cell_last`` on the
third. Multi-byte fields are big-endian, except the CRC.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bytes
     - field
   * - 0
     - partition number *p* in bits 2:0, bits 7:3 zero
   * - 1
     - destination group *g* (0 to 31) in bits 4:0, bits 7:5 zero
   * - 2 to 3
     - interval number *n* (16 bits)
   * - 4
     - valid bit *j* (bit *j*, 0 to 3) for link ``4p+j``: the link's enable as sampled at the start of interval *n*; bits 7:4 zero
   * - 5 to 11
     - zero
   * - 12 to 43
     - rates, 16 bits each in units of 2 bytes per interval: the rate of destination ``4g+d`` on link ``4p+j`` at bytes ``12+8d+2j`` (high) and ``13+8d+2j`` (low)
   * - 44 to 47
     - CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial value all ones, final inversion) over bytes 0 to 43, least significant byte first

In steady operation every partition sends its 32 cells of an interval back to
back, one cell every four cycles, partition *p + 1* after partition *p*, so
256 cells (4,096 rates) leave in every 1,024-cycle interval. The stream of
interval *n* of partition *p* begins about 840 cycles after the interval starts.

``cell_data``, ``cell_first`` and ``cell_last`` carry meaning only while
``cell_valid`` is high; during a core reset the two flags are 0.

A cell is written into an output FIFO of four cells only when it is complete.
A cell is written only if the FIFO holds at most nine beats at the start of
its write cycle (a beat that leaves in that same cycle does not make room);
otherwise it is dropped whole and counted in ``CELL_DROPS``. The FIFO sends whenever ``cell_ready`` is high; a
beat is never dropped once it has been written.

Rate computation
----------------

Each link has 128 flows, one per destination. All quantities below are
unsigned integers.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - quantity
     - width
     - meaning
   * - count *c*
     - 17
     - bytes counted for the flow during the previous interval
   * - demand *d*
     - 24
     - smoothed demand, bytes per interval with 7 fraction bits
   * - weight *w*
     - 1 to 16
     - stored as ``w - 1`` in 4 bits, so a cleared word is weight 1
   * - last rate, previous rate
     - 16
     - the rates sent in the last two intervals, units of 2 bytes per interval
   * - capacity *C*
     - 16
     - units of 2 bytes per interval

Steps for every link in every interval:

1. Capacity in bytes: ``cap = max(sat0(link_rate - (qdepth >> queue_shift)), min_capacity)``,
   17 bits, where ``sat0`` gives 0 for a negative difference. ``C = cap >> 1``.
2. Demand update: ``d = d + (((c << 7) - d) >>> ewma_shift)``, where ``>>>`` is
   an arithmetic shift that rounds towards minus infinity.
3. Limited flag: the flow is rate-limited when ``c != 0`` and
   ``4c >= 7 * min(last rate, previous rate)``, that is, when it sent at least
   7/8 of the smaller of the two rates that were in force while it was counted.
4. Search demand: ``D = infinity`` for a limited flow, else
   ``D = min(65535, (d >> 8) + (d >> 10))``, which is 5/4 of the smoothed demand
   in rate units. The 5/4 margin keeps a steady flow below the 7/8 threshold.
5. Fair share: ``S(F) = sum over flows of min(65536, D, w * F)``, and *F* is the
   largest value from 0 to 65535 with ``S(F) <= C``. The search starts with
   ``lo = 0`` and ``N = 65536`` and runs six passes. Each pass tests
   ``F_k = lo + floor(k * N / (K + 1))`` for ``k = 1 .. K``, picks the largest
   *j* with ``S(F_j) <= C`` (``j = 0`` and ``F_0 = lo`` when none passes), and
   sets ``lo = F_j`` and ``N = F_(j+1) - F_j`` with ``F_(K+1) = lo + N``. After
   six passes ``N = 1`` and ``F = lo``. K is 6. The result does not depend on K,
   because every pass keeps the largest feasible candidate.
6. Rate: ``r = max(min(D, 65535, w * F), rate_floor)``, written as the last
   rate, while the old last rate becomes the previous rate.

The 65,536 clip in step 5 bounds every term, so the 24-bit running total cannot
wrap: 128 terms give at most 2^23.

Configuration and registers
---------------------------

Ring frames
~~~~~~~~~~~

The ring carries frames of five bytes, one byte per ``ring_clk`` cycle, with
``ring_in_frame`` high on all five and low for at least one cycle between
frames. A run of ``ring_in_frame`` that is not five bytes long is discarded.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - content
   * - 0
     - hop count: 0 addresses this node
   * - 1
     - bit 7 write (1) or read (0), bits 3:0 address bits 11:8, bits 6:4 zero
   * - 2
     - address bits 7:0
   * - 3
     - write data, or the returned read data
   * - 4
     - status, 0 in a request

A node forwards every frame after it has received all five bytes. A frame with
a non-zero status passes unchanged. A frame with status 0 and a non-zero hop
count passes with the hop count decremented. A frame with status 0 and hop
count 0 is executed: its register access is made in the core domain, and the
frame leaves with the status in byte 4 and, for a read that was made, the
read data in byte 3. Every other frame keeps its own byte 3. A write to a
read-only or read-to-clear register changes nothing and answers done.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - status
     - name
     - meaning
   * - 0x01
     - done
     - the access was made
   * - 0x02
     - busy
     - the core domain is in reset; nothing was accessed; retry
   * - 0x03
     - refused
     - a weight write with no credit left, or to a partition that is off or clearing
   * - 0x04
     - no register
     - nothing at that address; nothing was accessed

The ring master keeps one frame in flight. A frame that arrives while the node
still holds an earlier one is discarded. The handshake between the ring and
the core needs no fixed ratio of the two clocks; ``ring_clk`` runs at 10 ns,
and the testbench also runs it at 4.1 ns to fit more accesses into an
interval.

Register map
~~~~~~~~~~~~

Registers are 8 bits. RO is read-only, RW read-write, WO write-only (reads
return 0), RC read-to-clear: a read returns the value and clears it.
Counters saturate at 255.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``STATUS``
     - RO
     - bit 0 running (clamps open), bit 1 ``power_down_ack``, bit 2 partitions in reset, bit 3 partitions clearing
   * - 0x001
     - ``CELL_DROPS``
     - RC
     - cells dropped at a full output FIFO
   * - 0x002
     - ``WEIGHT_ERRORS``
     - RC
     - weight writes refused
   * - 0x008
     - ``WEIGHT_LINK``
     - RW
     - bits 4:0 link of the next weight write
   * - 0x009
     - ``WEIGHT_DEST``
     - RW
     - bits 6:0 destination of the next weight write
   * - 0x00A
     - ``WEIGHT_WRITE``
     - WO
     - bits 3:0 weight minus 1; the write sends the weight to the partition of ``WEIGHT_LINK``
   * - 0x010 + *p*
     - ``CREDITS``
     - RO
     - weight-queue credits left for partition *p*, 8 after reset
   * - 0x020 + *l*
     - ``LINK_DROPS``
     - RC
     - descriptors of link *l* dropped by the four-cycle rule
   * - 0x100 + 8\ *l* + 0
     - ``LINK_RATE_0``
     - RW
     - shadow link rate bits 7:0, bytes per interval
   * - 0x100 + 8\ *l* + 1
     - ``LINK_RATE_1``
     - RW
     - shadow link rate bits 15:8
   * - 0x100 + 8\ *l* + 2
     - ``LINK_RATE_2``
     - RW
     - bit 0 shadow link rate bit 16, bits 7:4 queue shift
   * - 0x100 + 8\ *l* + 3
     - ``MIN_CAP_0``
     - RW
     - shadow minimum capacity bits 7:0, bytes per interval
   * - 0x100 + 8\ *l* + 4
     - ``MIN_CAP_1``
     - RW
     - shadow minimum capacity bits 15:8
   * - 0x100 + 8\ *l* + 5
     - ``MIN_CAP_2``
     - RW
     - bit 0 shadow minimum capacity bit 16, bits 6:4 EWMA shift
   * - 0x100 + 8\ *l* + 6
     - ``RATE_FLOOR_0``
     - RW
     - shadow rate floor bits 7:0, units of 2 bytes per interval
   * - 0x100 + 8\ *l* + 7
     - ``RATE_FLOOR_1``
     - RW
     - shadow rate floor bits 15:8
   * - 0x200 + *l*
     - ``COMMIT``
     - RW
     - a write copies link *l*'s shadow set and bit 0 (enable) into its column bank in one cycle; a read returns the bank's enable

Unused bits read 0 and ignore writes. Every other address answers status 0x04.
Shadow registers and banks are 0 after the core reset. The banks keep their
contents through a power cycle, except the enables, which are cleared when a
power-down puts the partitions back in reset from clearing or running; a
power-down from reset or settle keeps them.

Weight writes
~~~~~~~~~~~~~

A write to ``WEIGHT_WRITE`` is accepted only while the partitions are running
and the partition has a credit left. An accepted write takes a credit, the
partition queues it (eight entries) and applies it in its next idle window,
and the credit returns when it is applied. A refused write changes nothing but
``WEIGHT_ERRORS`` and answers status 0x03. Credits are reloaded to 8 while a
partition is held in reset, and a weight write that is still on its way to a
partition entering reset is discarded.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two descriptors of one link to one destination
     - both are counted; the four-cycle rule keeps their read-modify-writes apart
   * - a descriptor in flight at the bank swap
     - it completes in the bank that it read, which belongs to the interval in which it was sampled; the allocator reads that bank only from cycle 8 of the partition's interval
   * - the meter read-and-clear
     - the allocator reads and clears the bank of the previous interval while descriptors count in the other bank, so the two never share a word
   * - a weight write against the allocator
     - the write waits in the queue until the idle window, so every pass of one interval sees the same weights
   * - a weight write against a last-rate write
     - the idle window begins after the last last-rate write of the rate pass, so they never share a cycle
   * - a weight write with no credit
     - refused with status 0x03, counted in ``WEIGHT_ERRORS``
   * - a ring access during a core reset
     - answered busy (0x02) with no access made. An access that the core had already made when the reset acted may be answered done (0x01) instead, and the reset then clears what it did. Nothing is made or repeated after the reset
   * - a configuration commit at an interval start
     - the interval uses the set in the bank in its first cycle, so it sees either the whole old set or the whole new set; a commit whose bank update lands in the first cycle of the interval or later takes effect in the next interval
   * - a full output FIFO
     - the whole cell is dropped and counted; no partial cell leaves
   * - a counter increment in the cycle of its read-to-clear
     - the read returns the old value and the counter becomes 1
   * - a credit return in the cycle of an accepted weight write
     - both are applied and the count is unchanged
   * - a power-down request in the middle of a rate group
     - the clamps close after the last beat of that group, so no cell is built from clamped zeros

Power sequence
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - state
     - behaviour
   * - ``reset``
     - after the core reset: clamps closed, partitions in reset, ``power_down_ack`` low; goes to ``settle`` when ``power_down_req`` is low and ``power_good`` high, else to ``off`` when ``power_down_req`` is high
   * - ``settle``
     - partitions held in reset for 32 cycles with ``power_good`` high (a drop of ``power_good`` restarts the count), then released; the ``part_ready`` clamps open
   * - ``clearing``
     - each partition clears its memories (128 cycles) and raises ``part_ready``; when all eight are ready the data clamps open at the next group boundary and the state becomes ``running``
   * - ``running``
     - normal operation; on ``power_down_req`` the data clamps close at the next group boundary, then the partitions enter reset and the enables are cleared
   * - ``off``
     - partitions in reset, clamps closed, ``power_down_ack`` high; goes to ``settle`` when ``power_down_req`` is low and ``power_good`` high, which also lowers the acknowledge

A ``power_down_req`` during ``settle`` or ``clearing`` goes straight to
``off``. The system holds ``power_down_req`` high until ``VDD_RE`` is back and
``power_good`` is high. Power-up therefore starts from the level of both
signals, after a core reset too.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - reset
     - effect alone
     - minimum length
   * - ``rst_n``
     - clears the whole core domain and the core side of the ring handshake; the partitions are held in reset until the power sequence releases them; an access in flight on the ring is answered busy; one that the core made before the reset acted may be answered done instead, and the reset clears its effect either way; none is repeated afterwards
     - 4 ``ring_clk`` cycles (40 ns)
   * - ``ring_rst_n``
     - clears the ring node's ring side; the core side drops any access that has not started and takes the request line as already seen, so no access is made from cleared data
     - 4 ``ring_clk`` cycles (40 ns)

Both lengths cover the two-stage synchronizer of the reset's own domain and
the synchronizer that carries it into the other domain. Because of the
synchronizer, a reset acts from the third rising edge of its clock at which
the pin is low (``cell_valid`` may stay high until then), and it ends two
edges after the pin is sampled high. The ring discards a frame whose first
byte is sampled at the edge that first samples the pin high or at the next
edge, and accepts one whose first byte is sampled from the edge at which the
reset ends. A run of ``ring_in_frame`` that is still high when the reset ends
is discarded whole, whatever its length. No port accepts a transfer while
the logic behind it is in reset: descriptors are ignored, the ring answers
busy or discards frames, and ``cell_valid`` is low.

Scan chains
-----------

Scan uses mux-D flops (SDFH) with ``scan_en`` as the shift enable, and shift
runs ``clk`` and ``ring_clk`` at 10 ns with ``test_mode`` high. The kit's scan
flop has only an inverted output and each chain takes its next flop's data
from it, so a pattern inverts at every flop: a bit shifted in at ``scan_in``
leaves ``scan_out`` after N shifts inverted N times, where N is the chain's
length. The chains are stitched by location after placement, so their order
and lengths follow the layout and are given by the placement run records, not
here.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - flops
   * - ``4p`` to ``4p+3``
     - ``clk``
     - the four chains of partition *p*, about a quarter of its flops each
   * - 32 to 35
     - ``clk``
     - the unit's own ``clk`` flops, in four chains that start and end near the west edge
   * - 36
     - ``ring_clk``
     - the unit's ``ring_clk`` flops

No chain crosses a clock domain or ends on a synchronizer's first stage.
Chain outputs 0 to 31 leave their partitions through the data clamps, so they
read 0 outside test mode while a partition's clamps are closed. During shift
the tester drives ``clk`` and ``ring_clk`` in phase, holds ``rst_n``,
``ring_rst_n`` and ``power_good`` high and the other inputs low, and samples
``scan_out`` before each rising edge. Both resets stay high through capture
as well.

Partition ports
---------------

Every output leaves a flip-flop and every input enters one. Link *j* of the
partition is unit link ``4p+j``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, driven by a unit register; registered at the pin, so it acts one edge after the pin falls; at least 4 cycles long
   * - ``link_valid``, ``link_dest``, ``link_length``, ``link_qdepth``
     - in
     - 4, 28, 36, 64
     - the four links, packed as at the unit
   * - ``interval_start``
     - in
     - 1
     - one-cycle pulse in the first cycle of each interval
   * - ``cfg_link_rate``
     - in
     - 68
     - link rate of link *j* at bits ``17j+16 : 17j``
   * - ``cfg_queue_shift``
     - in
     - 16
     - queue shift of link *j* at bits ``4j+3 : 4j``
   * - ``cfg_min_capacity``
     - in
     - 68
     - minimum capacity of link *j* at bits ``17j+16 : 17j``
   * - ``cfg_ewma_shift``
     - in
     - 12
     - EWMA shift of link *j* at bits ``3j+2 : 3j``
   * - ``cfg_rate_floor``
     - in
     - 64
     - rate floor of link *j* at bits ``16j+15 : 16j``
   * - ``cfg_enable``
     - in
     - 4
     - enable of link *j*
   * - ``weight_valid``
     - in
     - 1
     - weight write
   * - ``weight_link``
     - in
     - 2
     - link within the partition
   * - ``weight_dest``
     - in
     - 7
     - destination
   * - ``weight_value``
     - in
     - 4
     - weight minus 1
   * - ``weight_credit``
     - out
     - 1
     - one-cycle pulse for each applied weight write, in the cycle after its memory write
   * - ``rate_valid``
     - out
     - 1
     - rate beat valid, partition cycles 836 to 963; ``rate_dest``, ``rate_value`` and ``rate_enable`` are 0 between beats
   * - ``rate_dest``
     - out
     - 7
     - destination of the beat
   * - ``rate_value``
     - out
     - 64
     - rate of link *j* at bits ``16j+15 : 16j``
   * - ``rate_enable``
     - out
     - 4
     - link enables sampled at this interval's start
   * - ``drop_pulse``
     - out
     - 4
     - one-cycle pulse for each dropped descriptor of link *j*, two cycles after the descriptor is sampled
   * - ``part_ready``
     - out
     - 1
     - memory clear done
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the partition's four scan chains

Partition schedule
~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle after ``interval_start`` is sampled at the pin. A
descriptor sampled in the same cycle as ``interval_start`` counts in the new
interval, and the queue depth and configuration sampled in that cycle are used.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - cycles
     - work
   * - 0 to 7
     - bank swap, in-flight meter writes drain, capacity computed
   * - 8 to 817
     - six search passes of 135 cycles; pass *k* reads flows 0 to 127 in cycles ``8 + 135k`` to ``135 + 135k``, and its first read follows the previous pass's last read by 8 cycles
   * - 832 to 959
     - rate pass reads; rates at the pins and last-rate writes in cycles 836 to 963
   * - 964 to 1023, 0 to 7
     - idle window: queued weight writes applied, one per cycle; allocator clocks gated

After ``rst_n`` is released the partition writes zero to all 128 words of its
12 macros in 128 cycles and then raises ``part_ready`` (at the 128th edge after
the first edge that samples ``rst_n`` high). Its first interval is the first
``interval_start`` sampled while ``part_ready`` is high. That interval already
streams rates, computed from the cleared counts (so every rate equals the rate
floor).

A weight write is queued in the cycle after it is sampled at the pin and is
applied in an idle window when a cycle of the window is left after that. With
the queue otherwise empty, a write sampled in partition cycle 5 is written in
cycle 7, and one sampled in cycle 6 or 7 waits for the next window. A weight
write that finds eight writes queued is discarded. An entry leaves in the
cycle of its memory write, so a write sampled in that cycle finds room and one
sampled in the cycle before does not. The unit's credits keep a full queue
from being met. A disabled link is counted and allocated like any other; only
the valid bits of its cells tell it apart.

Memory words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - macro
     - word layout
   * - meter A, meter B
     - bits 16:0 byte count, other bits 0
   * - demand
     - bits 23:0 demand, 27:24 weight minus 1, 43:28 last rate, 59:44 previous rate, 60 limited flag of this interval, 63:61 zero

A macro read returns the word as it was before a write to the same address in
the same cycle. From release 1.3 each port of a macro is clocked through a
gate of its own, so the design never reads and writes one word in one cycle,
and an assertion in the memory wrapper fails any run in which it does, from
the first reset on.
