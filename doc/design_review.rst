Beechwood-ERU design review
===========================

The plan of Beechwood-ERU was reviewed before design work began. The review
worked concrete cases through the plan against the Beechwood-ERU requirements:
area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself. Only
faults that could be shown with a failing case were reported, and each of them
was fixed in the plan, which the specification now carries. Rows R1 to R12 come from
the first review and rows S1 to S6 from a second review of the revised plan. A later
change to the architecture is reviewed in the same way and adds its rows here. Rows
starting with L are faults that the checks of the first full layout found. Rows G1 to
G5 come from the review of the register-file port clocks of release 1.3 (specification,
section Register-file port clocks), which worked a late enable, a read after a write and
in the same cycle as a write to one word, scan shift and capture, reset, power-down and
the memory clear, and the tree's latest sink through the changed sections, the
floorplan and the requirements. It found no fault in shift, capture, reset, the clear,
four-state start-up, idle read data or the room for the gates. The rows name the runs of
release 1.3 that must show each fault gone.

The last column names the tests and runs that must show each fault gone. Their
results stand in the run records (runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix (or reason for none)
     - covered by
   * - R1
     - With one rate bus register per column, a stream that enters in the west column passes four registers and one in the east column passes one. The last group of partition 0 and the first of partition 1 meet in the column 1 register (likewise 1 and 2, 2 and 3, 4 and 5, 5 and 6, 6 and 7), and the builder's four-cycle framing slips.
     - high
     - Each column's entry passes one extra register for every column west of it, so all streams are four registers from the builder. The bus carries the destination group, and the builder frames cells from it.
     - ``eru_tb`` ``workload``, every cell against the model (``FIGURE rates_per_interval``)
   * - R2
     - In the ring's toggle handshake, a core reset alone clears the seen flag and repeats the last ring write. An access started during a core reset is lost but reported done, and a ring reset alone launches an access from cleared data.
     - high
     - Each reset is synchronized into the other domain and clears that side's handshake state. After a reset the receiving side takes the synchronized request as seen, and the ring answers busy while the core side is in reset.
     - ``eru_tb`` ``reset_core``, ``reset_ring``, ``reset_both``
   * - R3
     - Headroom added to every flow's demand goes to idle flows too. With one busy destination and 127 idle ones, up to 36% of the link is held for flows that send nothing, and a flow held at its rate grows only by the headroom per interval. The stored last rate is never read.
     - high
     - A flow whose count reached 7/8 of its rate enters the search with unbounded demand and takes w × F. Other flows use their smoothed demand, and idle flows get a configured floor outside the search.
     - ``eru_tb`` ``ramp``, the model unit tests
   * - R4
     - A 16-bit fair share in bytes caps a weight-1 flow at 65,535 bytes per interval, half of a full link (130,816).
     - medium
     - The share and the rates are in units of 2 bytes. Each pass splits the range into K + 1 parts, which resolves 16 bits in six passes for every K from 6 to 16.
     - ``eru_tb`` ``ramp`` (a lone weight-1 flow at 511-byte descriptors)
   * - R5
     - A power cycle resets every weight to 1 while the link enables stay set, so cells go out with equal weights. The weight queue drains only in the idle window, has no flow control, and loses writes that the ring reported done.
     - medium
     - The enables are cleared at power-down and the cell header carries a valid bit per link. The unit holds eight credits per partition and refuses a weight write with none left, and the partition returns a credit for each write that it applies.
     - ``eru_tb`` ``power_cycle``, ``weight_credits``
   * - R6
     - With synchronous resets behind clock gates, the allocator's gates stay closed through reset after power-up. Its registers stay unknown through the memory clear, and X reaches the demand memory and ``cell_valid``.
     - medium
     - Every clock gate's enable is forced on while its domain's reset is asserted.
     - the enable forced on during reset in the RTL, the four-state reset simulation and the clamp simulation (project scripts, planned for the first full pass)
   * - R7
     - With the partition height set by the macro columns (115 µm), the 2:1 outline leaves a spine of 1 to 10 µm at 0.12 to 0.13 µm² per cell.
     - high
     - The height is set from the outline. The columns and a band of at least 8 µm give the least height, and the width then sets a spine of 15 to 30 µm, redone from the first synthesis.
     - the floorplan check in CI (``scripts/check_floorplan.tcl``), the first synthesis record
   * - R8
     - The macros alone give 1.3 W/mm² and each VDD_RE bump feeds about 5,000 µm². Scaled to this load, the unit's grid drops about 2.1% against a share of 1.6%.
     - high
     - The IR split becomes 0.6% in a partition and 1.8% in the unit. M8 and M9 are wide and dense, the analysis has one source point per strap crossing under each bump, and an IR run on the first full layout checks the split.
     - ``signoff`` IR check at both levels on the first full layout (planned)
   * - R9
     - The macro read into multiply, minimum and 24-bit add takes about 930 ps at SS before wire, against 862 ps left after the 240 ps read, setup, uncertainty and derate. Meeting it would need SLVT on far more than 28% of cells.
     - medium
     - The pass pipeline registers the read data, the product and the minimum, and the add has a cycle to itself. Pass-end selection in the three following cycles keeps the 8-cycle turnaround.
     - placed timing at SS in the trial netlist run, the SLVT share
   * - R10
     - The last rates of the rate pass reach the pins and the last-rate write L cycles after the last read at 959, but the idle window started at 960. Clock gating and weight writes cut off the last rates and collide with the last write.
     - medium
     - The idle window starts at 960 + L (964), so a weight write never shares a cycle with a last-rate write.
     - ``rate_partition_tb`` ``schedule``
   * - R11
     - A 17-bit link rate written as three ring bytes can be sampled half written at an interval start, which cuts the link's rates to a few percent for one interval.
     - medium
     - Shadow registers, and one commit write per link that copies the whole set into the column bank.
     - ``eru_tb`` ``commit_at_start``
   * - R12
     - Descriptor drop counts stay in the partition. No pin carries them out, and they are lost at every power-down.
     - low
     - A registered drop pulse per link leaves through the clamps, and the always-on register file counts it.
     - ``eru_tb`` ``four_cycle_rule``
   * - S1
     - The 24-bit running total wraps when the active weights add up to more than 256. With 18 flows of weight 16 and one of weight 1 on a capacity of 130,000 bytes, the wrapped total accepts a share of 58,254 where the correct share is 224.
     - high
     - Every term of the sum is clipped at 65,536 units, so 128 terms stay at or below 2^23.
     - ``rate_partition_tb`` ``overflow_clip``, the model unit tests
   * - S2
     - A steady flow below its share switches between limited and not limited every other interval (flow A at 10,000 bytes per interval, flow B backlogged, capacity 100,000 bytes).
     - medium
     - The search uses 5/4 of the smoothed demand, which keeps a steady flow below the 7/8 threshold.
     - ``rate_partition_tb`` ``steady_demand``
   * - S3
     - The 7/8 test compared a count with a rate that was not in force while it was counted. When a share rises from 20,000 to 60,000, a limited flow falls back to its demand.
     - medium
     - The previous rate is stored as well, and the count is compared with 7/8 of the smaller of the two.
     - ``rate_partition_tb`` ``share_rise``
   * - S4
     - Weight credits are lost at power-down, and weight writes are refused for ever after it.
     - high
     - The credits are reloaded while the partition reset is asserted, and a weight write still on its way to the partition is discarded.
     - ``eru_tb`` ``power_cycle``
   * - S5
     - Power-up could start right after ``power_down_ack``, before ``VDD_RE`` had been switched off and restored.
     - high
     - The system holds ``power_down_req`` until ``VDD_RE`` is restored. Power-up starts from the levels of ``power_down_req`` low and ``power_good`` high, after a core reset too.
     - ``eru_tb`` ``power_cycle``, ``reset_core``
   * - S6
     - Cell headers used the live link enables and the live interval number, which can change between a partition's interval start and its cells.
     - medium
     - The partition returns the enables that it sampled at its interval start (``rate_enable``), and the unit captures the interval number at each partition's interval start.
     - ``eru_tb`` ``commit_at_start``
   * - L1
     - The partitions' scan outputs went to the unit pins without a clamp, so with ``VDD_RE`` off ``scan_out[31:0]`` were unknown at the unit's ports. Found on the first layout by the UPF check and the clamp simulation.
     - medium
     - Each partition's chain outputs join its data clamp group, and test mode opens them.
     - clamp simulation (``make signoff``)
   * - G1
     - The enables lose more time than first stated. The gate's setup (57 to 66 ps at SS) counts from its own clock pin, 30 to 45 ps ahead of the macro's, against the view's 55 ps with derate, so an enable has 32 to 56 ps less, not about 40 ps. An enable with 45 ps of slack at the macro in release 1.2 would miss by 11 ps at the gate.
     - medium
     - The enables are budgeted 56 ps less (61 ps against the underated view), marked as an estimate, and the gate's setup is met in every mode and corner with no exception.
     - partition and unit sign-off of release 1.3 (clock gating setup at the gates), flat timing
   * - G2
     - A late enable does not cleanly lose its access. Between the gate's setup point and the macro's the latch is transparent, so a rising enable gives a late or narrow edge on ``wclk``, which can write a mixed word or the next cycle's address. Even a clean skip leaves stale read data in the pipeline.
     - low
     - The specification no longer claims a clean skip or no glitch: a setup miss at a gate is a failure.
     - as G1
   * - G3
     - With one gate on each pin, ``rclk`` and ``wclk`` of a macro can arrive tens of ps apart, so a read and a write to one word in one cycle no longer returns the old word reliably, and the view has no arc between the two clocks. Release 1.2's first pass reads and clears each meter word in the same cycle.
     - medium
     - The clear of a meter word is written one cycle after its read, an assertion in the memory wrapper fails every bench run in which a read and a write of one word meet in a cycle, and the two gates of a macro sit side by side with equal loads.
     - every run of ``rate_partition_tb`` and ``eru_tb`` on RTL and netlists (the wrapper's assertion, which fails on release 1.2's meter), own check ``layout-partition`` (each clock pin on a gate of its own within 8 µm, the two gates within 5 µm) and its fault run
   * - G4
     - Gating lowers each macro's average but not its peak: in a cycle with both ports clocked a macro draws 4.47 mW, and a demand memory has both ports clocked in at least 128 cycles of every interval, against the grid's 1.5 mW a macro.
     - medium
     - The IR analysis takes every macro at the larger of 1.5 mW, the requirements' peak load, and its own average at the peak workload. The drop in a stretch of cycles with both ports clocked is not analysed, which the specification states.
     - IR at both levels in release 1.3 (``signoff`` ir, with the macro loads of the power configuration)
   * - G5
     - The rule that every clock gate is forced on during its domain's reset contradicted the register-file gates, which are not, so a bench written from the specification would fail on 24 gates a partition.
     - low
     - The rule now names the gates in front of registers, and the register-file gates are excepted with the reason.
     - specification review; the benches do not check the rule for the register-file gates
