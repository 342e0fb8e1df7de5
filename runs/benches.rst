Benches, coverage and mutants
=============================

Runs: ``signoff run signoff/rate_partition.toml --only lock,design,bench,coverage,mutants``
at commit d2ddc9e, and ``signoff run signoff/eru.toml --only lock,design,bench,coverage,mutants``
at commit cea4be6, each on six cores. Both benches are written from the
specification and the model, and every rate or cell they check comes from
``model/eru_model.py``.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage
     - mutants, all modules (bar 26 of 30)
     - mutants, control (bar 14 of 20)
   * - rate_partition
     - 12 runs pass (26 s with the build), ``FIGURE rates_per_interval 512``
     - pass
     - 26 of 30 (also met on draws 2, 3 and 4)
     - 18 of 20
   * - eru
     - 12 runs pass (39 s with the build), ``FIGURE rates_per_interval 4096``
     - pass
     - 27 of 30 (26 of 30 on draw 2)
     - 19 of 20 (15 of 20 on draw 2)

Before the stronger runs the partition bench caught 22 of 30 and the unit
bench 19 of 30. The partition bench gained ``saturation``, ``search`` and
``demand``, which reach the 65,535 demand clip, the top bits of the 24-bit
totals, odd shifted queue depths, capacities at the edges of the first
passes and the low fraction bits of the smoothed demand. The unit bench
gained ``allocation``, which writes, reads back and commits configuration
sets in which every bit of every field decides a capacity, with weights that
cover every weight bit and probe flows at and just below the 7/8 threshold.

Survivors
---------

Each survivor below was read against the RTL and the specification. None is
proved equivalent by a tool; the reasoning is ours.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - why no output can change
   * - ``candidate_lane.sv`` running total added outside the search (stage4_search stuck at 1)
     - the extra adds land after the pass-end compare has sampled the totals, and the first flow of the next pass reloads them
   * - allocator clock gate forced open (``!reset_n`` term stuck, test enable stuck at 1)
     - the gate only stays open in the idle window; every allocator register that holds state across it is loaded by a sequencer pulse or refilled before use
   * - meter clear address bit inverted, meter read enable stuck at 1
     - the clear still writes all 128 words while nothing else uses the bank, and the extra reads' data is never used
   * - weight queue full compare
     - the unit's eight credits keep a ninth write from reaching a full queue, so the compare is never exercised from the unit; the partition bench does not send one either, because the specification only says such a write is discarded
   * - demand clear mask bit 1
     - after the clear, the demand can hold at most bit 1, and counts arrive as multiples of 128 in the demand's fixed point, so the next update gives the same value as from 0
   * - weight bus destination loaded one cycle early
     - ``WEIGHT_DEST`` cannot change in the cycle of an accepted write
   * - ``settle_count[0]`` stuck at 1 (draw 2 only)
     - this one can change an output: it shortens the settle time from 32 to about 16 cycles. The bench does not time the power-up to the cycle, so it survives; it is listed as a weakness of the bench

Not tested from the ports: the saturation of ``WEIGHT_ERRORS`` at 255, a
credit return in the cycle of an accepted write, a guaranteed collision of a
counter increment with its read-to-clear, and the 16-bit interval number's
wrap (67 million cycles).

Limits of the review fixes seen in the benches
----------------------------------------------

The 5/4 demand margin (review row S2) keeps a steady flow below the 7/8
threshold only once its smoothed demand has passed about 91% of its count
(the rate is 5/4 of the demand, and the count stays below 7/8 of that rate
only while the demand exceeds 4/5 x 8/7 = 0.914 of the count). While the demand ramps up, the flow still swings between
limited and unlimited: with an EWMA shift of 1 this lasts five intervals in
``steady_demand``, so that run checks the rates from interval 6 on.
