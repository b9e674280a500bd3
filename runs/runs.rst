Runs
====

One row for each run that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty. Before the clock tree it is taken with ideal clocks and estimated wires, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - core_clk WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - First placement, NUM_BEAMS 16
     - detailed placement
     - +0.491
     - 0
     - not judged
     - no route
     - no route
     - 86,401 instances, core 5.93 mm2, 53.6%
   * - First placement, NUM_BEAMS 12
     - detailed placement
     - +0.496
     - 0
     - not judged
     - no route
     - no route
     - 83,091 instances, core 5.82 mm2, 53.6%

   * - Scan chains and clock trees, NUM_BEAMS 12
     - clock trees, hold repair
     - +0.663
     - 0
     - +0.100 ns at fast
     - no route
     - no route
     - 88,454 instances, 55.1%
   * - Global routing, NUM_BEAMS 12
     - global route
     - -1.077
     - -5.861
     - +0.038 ns at fast
     - 1,865 tracks on 1,359 edges
     - no detailed route
     - 88,454 instances, 55.1%
   * - Global routing with repair, NUM_BEAMS 12
     - global route
     - +0.514
     - 0
     - not run at fast
     - 2,485 tracks on 1,978 edges (2,098 routed anew)
     - no detailed route
     - about 1,000 buffers more, 55.5%

Records
-------

- First placement at full size (2026-12-23-first-placement.rst)
- Scan chains and clock trees (2026-12-23-clock-trees.rst)
- Global routing (2026-12-23-global-route.rst)
- Global routing with repair (2026-12-23-global-route-2.rst)
- Mutants of the first passing bench (2026-12-23-mutants.rst)
