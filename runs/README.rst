Run records
===========

The function runs (benches, coverage, mutants) are recorded in
`benches <benches.rst>`_. Each row below is one run that reached the named
stage. Slack is at SS unless noted,
in ps; area is the core area in um2. Overflow and DRC counts exist only after
global and detailed routing, which no run has reached yet.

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
