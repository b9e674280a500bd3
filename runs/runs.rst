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

   * - Routed design, second build (RTL freeze)
     - final database, GDS, whole sign-off run 2
     - -0.033 (sign-off, func and bist at slow)
     - -0.033
     - -0.033 ns in shift at fast (sign-off)
     - none short of tracks; 2,255 over the adjusted capacity
     - 0 router violations
     - about 90,000 instances, 55.3%
   * - ECO on the second build
     - ECO, final database, GDS, sign-off run 3
     - +0.250 (sign-off, func and bist at slow)
     - 0
     - +0.099 ns at fast (sign-off, every mode)
     - as the second build
     - 0 router violations; one slew miss (bank6 A_DIN[51])
     - 283 hold buffers and one gate resized more
   * - ECO build with capture repair (make eco)
     - ECO, final database, GDS, whole sign-off run 5 (stopped in routing)
     - +0.034 (sign-off, func and bist at slow)
     - 0
     - +0.111 ns at fast (sign-off, every mode); capture +0.077 ns at fast (own check)
     - as the second build
     - 0 router violations; clock pin slew 167 ps at typical on 3 pins (sign-off clocks)
     - about 91,400 instances, 55.6%
   * - ECO build with a clock buffer in series (commit 843a0b7)
     - ECO, final database, GDS, whole sign-off run 6 (stopped in LVS)
     - +0.034 (sign-off, func and bist at slow)
     - 0
     - +0.111 ns at fast (sign-off, every mode)
     - as the second build
     - 0 (sign-off routing); clock pin slew met, core clock skew 0.796 ns over 0.7 (own check)
     - about 91,400 instances, 55.6%
   * - ECO build with the leaf copy (commit b590a75)
     - ECO, final database, GDS, sign-off runs 7 to 13 (some checks; no decks report)
     - +0.034 (sign-off, func and bist at slow)
     - 0
     - +0.111 ns at fast (sign-off, every mode)
     - as the second build
     - 0 (sign-off routing, run 10); 31 TM2.bR markers in the kit's back-end deck (run 14, no verdict yet); core
       clock skew 0.577 ns (own check)
     - about 91,400 instances, 55.6%
   * - Signals up to TopMetal1, first ECO build
     - global route, ECO, final database, GDS, sign-off run 16 (no decks)
     - -0.058 (sign-off, func and bist at slow, link_clk)
     - -0.135
     - -0.089 ns in shift at fast (sign-off, one endpoint)
     - none short of tracks; 2,631 over the adjusted capacity
     - 0 (sign-off routing); no TopMetal2 signal wire
     - 90,646 instances, 55.3%
   * - ECO with estimated new nets, clock stage first, last shift hold stage
     - ECO, final database, GDS, sign-off runs 17 and 18 (no decks)
     - +0.066 (sign-off run 18, func and bist at slow)
     - 0
     - +0.015 ns in shift at fast (sign-off run 18)
     - as the first ECO build
     - 0 (sign-off routing, run 18); no decks run ended
     - 90,610 instances, 55.3% (run 17)
   * - Committed layout, remaining checks and decks
     - sign-off runs 19 (drc), 20 (15 other checks) and 21 (lvs)
     - +0.066 (run 18, unchanged layout)
     - 0
     - +0.015 ns in shift at fast (run 18)
     - as the first ECO build
     - front-end and well decks 0; back end only the pads' Pad.fR markers, not counted; density not ended
     - 90,618 instances, 55.3% (run 18)
   * - Metal fill for the density windows
     - GDS with new metal fill; make density; sign-off run 23 (drc)
     - +0.066 (run 18, database unchanged)
     - 0
     - +0.015 ns in shift at fast (run 18)
     - as the first ECO build
     - density 30 of 30 rules (make density); kit metal and fill tables 0; sign-off run 23 ended for memory; kit deck: Pad.fR 1,045, metal1_pin_Offgrid 17,804 (16,780 in the kit's SRAM and pad layouts)
     - 90,618 instances, 55.3% (run 18)
   * - Clock gates on the FIFO and buffer storage (commit 0c9ae0f)
     - new synthesis to ECO, final database, GDS; sign-off runs 24 to 26 (no decks)
     - +0.088 (sign-off run 24, func and bist at slow)
     - 0
     - +0.105 ns at fast (sign-off run 24, every mode)
     - none short of tracks; 1,664 over the adjusted capacity
     - 0 (sign-off routing, run 24); decks not run by sign-off
     - 77,435 instances, 55.5%, die 3,138 um
   * - Restart, link reset and injection fixes (commits ce7b7ac, e0810fd)
     - new synthesis to ECO, final database, GDS; sign-off runs 27 and 28 (electrical failed at one macro pin), then
       the ECO with buffers at macro inputs and runs 29 and 30 (no decks)
     - +0.658 (sign-off run 29, func and bist at slow)
     - 0
     - +0.085 ns at fast (sign-off run 29, shift)
     - none short of tracks; 2,893 over the adjusted capacity
     - 0 (sign-off routing, run 29); decks not run by sign-off
     - 78,574 instances, 55.5%, die 3,142 um
   * - Macro input registers held in front of their pins (trial, not kept)
     - global route
     - +0.465 at global routing (+1.087 without)
     - 0
     - +0.022 ns at slow, estimated wires
     - none short of tracks; 2,533 over the adjusted capacity on 1,774 edges (1,730 on 973 without)
     - no detailed route
     - 8.19 m of global route wire (7.90 m without)
   * - Partial count at a link reset (commit 55f81e5)
     - new synthesis to ECO, final database, GDS, hand-off views; sign-off runs 31 (bench, mutants, coverage), 32
       and 33 (no decks)
     - +0.069 (sign-off run 32, func and bist at slow)
     - 0
     - +0.100 ns at fast (sign-off run 32, func, bist and shift)
     - none short of tracks; 1,730 over the adjusted capacity on 973 edges
     - 0 (sign-off routing, run 32); decks not run by sign-off
     - 77,765 instances, 55.5%, die 3,142 um
   * - Second link reset after a cut (commit 68884e8)
     - new synthesis to ECO, final database, GDS; sign-off runs 35 (bench, mutants, coverage), 36 and 37 (no
       decks)
     - +0.048 (sign-off run 36, recovery in func and bist at slow; +0.055 on data)
     - 0
     - +0.080 ns at fast (sign-off run 36, func, bist and shift)
     - none short of tracks; 2,594 over the adjusted capacity on 1,654 edges
     - 0 (sign-off routing, run 36); decks not run by sign-off
     - 81,233 instances, 55.7%, die 3,142 um

Records
-------

- First placement at full size (2026-12-23-first-placement.rst)
- Scan chains and clock trees (2026-12-23-clock-trees.rst)
- Global routing (2026-12-23-global-route.rst)
- Global routing with repair (2026-12-23-global-route-2.rst)
- Routed design and whole sign-off runs (2026-12-23-routed.rst)
- Mutants of the first passing bench (2026-12-23-mutants.rst)
- Capture repair and whole sign-off run (2026-12-23-capture-eco.rst)
- Clock stage and whole sign-off run 6 (2026-12-23-signoff-run6.rst)
- Sign-off in parts on the committed layout (2026-12-24-signoff-parts.rst)
- Signal routing below TopMetal2 (2026-12-24-topmetal1-route.rst)
- Remaining checks and decks on the committed layout (2026-12-24-committed-layout.rst)
- Metal fill for the density windows (2026-12-25-metal-fill-density.rst)
- Clock gates on the FIFO and buffer storage (2026-12-25-clock-gates.rst)
- Restart, link reset and injection fixes (2026-12-25-restart-link-reset.rst)
- Partial count at a link reset (2026-12-26-partial-count.rst)
- Second link reset after a cut (2026-12-26-second-link-reset.rst)
