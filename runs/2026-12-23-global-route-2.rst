Global routing with repair
==========================

The second global route adds repair on the routes to ``flow/global_route.tcl``. After the first route, parasitics
are estimated from the routes at the slow corner, ``repair_design`` mends slew and capacitance and ``repair_timing``
mends setup. The cells are then legalized between ``global_route -start_incremental`` and
``global_route -end_incremental``, which routes the changed nets again, and timing is reported once more. The
database in front of the stage is the one of the first run (NUM_BEAMS 12, floorplan unchanged), so the figures before
repair are exactly those of the first run. The stage took 52 s on 8 threads, 12 s of it in setup repair.

A wider gap between the bank columns (60 um instead of 40) was tried first, in the same run. The flow stopped in the
clock tree stage. The tree builder gave core_clk an inverter (sg13g2_inv_4) at its root on the new placement, and
the search for taps of the macro clock follows buffers alone, so it found no tap and the macro tree could not be hung.
The floorplan change was taken back, and the gap stays at 40 um until the tap search also passes inverter pairs.

Overflow
--------

Repair added about 1,000 buffers (687 by ``repair_design``, then 991 inserted and 667 removed by ``repair_timing``),
and the utilization rose from 55.2% to 55.5%. The incremental route ended with 2,485 tracks of overflow on 1,978 gcell
edges, against 1,865 on 1,359 in the first run. The router gives no per-layer figures after an incremental route, so
the repaired database was also routed anew in a separate session with the same layers and adjustments. That full
route gave 2,098 tracks on 1,559 edges, with its fullest area at 115% of what detailed routing can fill and 0.1% of
the die above full.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - First run
     - Repaired, full route
   * - Metal2
     - vertical
     - 996
     - 1,026
   * - Metal3
     - horizontal
     - 337
     - 405
   * - Metal4
     - vertical
     - 266
     - 301
   * - Metal5
     - horizontal
     - 78
     - 61
   * - TopMetal1
     - vertical
     - 188
     - 303
   * - TopMetal2
     - horizontal
     - 0
     - 2
   * - Total
     -
     - 1,865
     - 2,098

The congestion sits where it did before (picture ``global_route_2.png``, drawn as the first run's). The column gap
holds about as much of it as in the first run, the channel between rows 2 and 3 runs out of horizontal tracks at its
east end, and both sides of the array carry vertical overflow. Repair cannot mend the floorplan's shortage of tracks,
so the wider column gap is still the step that the overflow needs. For routing alone this run is worse than the
first, and for timing it is much better, so the repair stays in the stage.

Timing
------

Setup at the slow corner on the routes' parasitics, before and after repair:

.. list-table::
   :header-rows: 1

   * - Group
     - Before repair (ns)
     - After repair (ns)
   * - core_clk
     - -1.077 (15 endpoints, TNS -5.861)
     - +0.514
   * - link_clk
     - +0.970
     - +1.156
   * - ring_clk
     - +4.491
     - +4.491
   * - dl0_clk to dl3_clk
     - +0.631 to +0.732
     - +0.631 to +0.740
   * - recovery and removal
     - +1.176
     - +1.186
   * - bounded crossings and scan hops
     - -0.358 (1 endpoint)
     - -0.136 (1 endpoint)

Hold at the slow corner stays at +0.230 ns for core_clk. Hold at the fast corner was not taken in this run. The full
route of the repaired database gave a worst slack of -0.07 ns over every group, so the slack moves by about 0.1 ns
with the routes that the nets get.

Slew and capacitance misses on pins other than the pads fell from 116 to 28 and from 24 to 3. Of the slew misses left,
22 are inputs of bank6 and bank7 on the channel between rows 2 and 3 (``A_DIN``, ``A_ADDR``, ``A_BIST_MEN``), and
the three capacitance misses are repair buffers. The 33 output pads miss both limits before and after repair, since
their Liberty limits lie below any board load.

The worst core_clk paths now end on read crossbar registers (``half_data[45]`` to ``half_data[61]``) at +0.51 to
+0.54 ns. On the worst, from ``route_source[0]``, an sg13g2_inv_1 still drives 0.271 pF with a slew of 1.70 ns, and
the net behind it passes twelve sg13g2_buf_1 cells that repair strung along it. The scan hop that fails is chain2's
scan input from the ul2_data[0] pad, as in the first run.

Repair moved the clock figures as well. core_clk's insertion rose from 3.050 to 3.159 ns and its skew from 0.566 to
0.675 ns, while its mean arrival stayed at 2.75 ns. link_clk and ring_clk did not change.

Checks
------

``make ci-flow`` passed (constraints of the bist, func and shift modes, and the floorplan check on the stitched
database), and ``make test-floorplan-check`` found every planted fault.

Next
----

- Let the clock tree stage find taps behind inverters as well as buffers, then route with the 60 um column gap.
- Replace the chains of small repair buffers on the read crossbar's select nets by one stronger driver, before they
  grow further in detailed routing.
- Judge hold at the fast corner and the skew of core_clk again after the repair.

Not run: detailed routing, extraction and every sign-off check after the early one.
