First synthesis and the choice of K
===================================

The partition was synthesized at full size (four link slices, twelve macros)
with the flow's synthesis stage (``make rate_partition-synth``: Yosys with
read_slang, slow-corner Liberty, LVT first with RVT and SLVT, no adder map,
flops on DFFHQNx1). The count at the default K = 8 decided the size
parameter.

.. list-table::
   :header-rows: 1

   * - K
     - standard cells
     - cell area (um2)
     - flops
     - area per cell (um2)
   * - 8
     - 40,713
     - 5,186.4
     - 4,909
     - 0.127
   * - 6
     - 34,135
     - 4,370
     - 4,269
     - 0.128

The plan is 28,000 cells per partition with K from 6 to 16. The 32 candidate
lanes (K per link) are most of the logic, and every K above 6 moves the count
further from the plan, so K is 6, the nearest legal value. It is still 22%
above the plan (the locked limit is 56,000). K = 7 was not synthesized. A
generic Yosys count of the RTL gave 33,828 cells at K = 6, 40,792 at K = 8 and
71,629 at K = 16, which shows the same slope. An earlier draft of the RTL gave
44,382 cells at K = 8 before the candidate split was moved into one divider per
link.

The rates do not depend on K, because every pass keeps the largest feasible
candidate, so the model and the generated cases did not change with it. Both
benches were rerun at K = 6 and pass.

The unit's own logic came to 29,272 cells (6,936 flops, 0.146 um2 per cell)
in the unit's synthesis stage against the planned 17,000 and the locked limit
of 34,000. The largest parts are the register file with the 32 configuration
shadows and banks, the four-cell output FIFO and the cell builder. It was
synthesized against a stand-in of the partition's views; the count does not
depend on them.

What this run did not check: timing (see the placement records) and the SLVT
share on the final layout (8.0% of cells after synthesis).
