Restart, link reset and injection fixes
=======================================

Three new bench checks failed on the RTL of commit b192bf2, each on a rule of the Cell switch interface:

::

    ERROR ecc: dl1_valid fell inside a cell after 112 of 128 nibbles while hold is low
    uplink 0 partial counter rose by 0 for a cell cut by link_rst_n after 1 of 128 nibbles with the uplink idle
      before it, expected 1
    ERROR bist: table entry 0 reads 00000000 after memory BIST with bit 20 of the table armed, expected 40000000

Causes and fixes
----------------

A queue memory restart pulled datapath_reset_n low at once. That reset stopped the read crossbar and the core side of
every channel_tx in the middle of a burst, and the words already in a channel FIFO left as a cut frame (56 bytes on
two channels). chip_control now holds the matcher (restart_hold) and keeps the uplinks closed until the matcher has no
plan and the read crossbar no route or burst, and only then pulls the reset. At the end of BIST the drain has
already stopped everything, so that restart is not delayed.

uplink_rx cleared its framing at once on link_reset_n, and the uplink FIFO's reader jumped past the words left in
it. A cell lost only nibbles in the word register, or words in the FIFO behind a complete cell, was never counted.
The receiver now keeps its state through the reset, notes on the first edge of the stop a cell whose first word
never reached the FIFO, and writes a cut record (abort word with bit 3) for it after the reset. The FIFO's reader is
no longer blocked by a link reset: the cell assembler pops the words left, discards them and counts each cell that
they begin or end, once.

The initialization walk requests writes while its unit is still in reset, when the wrapper's pin registers take
nothing, and that request used up an armed injection at the end of BIST or of a restart. conn_lookup and
queue_manager now gate inject_used with their own reset.

The unit benches gained a flush and a cut record (lookup_tb), resets after 1 to 127 nibbles (link_tb) and a restart
that waits for a read burst (mbist_tb). The first two fail on the RTL before the fix.

Layout
------

The RTL (commit ce7b7ac) was laid out again from synthesis with the flow unchanged. Synthesis gave 59,344 cells
(58,798 before), and the outline derived at 52% grew from 3,138 to 3,142 um. Sign-off runs 27 (layout checks) and 28
(the rest) passed every check but one:

::

    FAIL  electrical   19 of 28 items passed, 4992 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_bank6.u_sram.u_macro/A_ADDR[8] 0.7286 ns
            (at most 0.5952)

The pin's last buffer, placed by the ECO's slew repair, stood 213 um away beyond the macro and drove a wire over it.
The ECO's own view had read 0.528 ns on the estimate of the new wire. Of the macro inputs, 129 are driven from
beyond the next row of macros this way, most of them those of the upper bank pair from the logic north of it. The
ECO's func stage now gives each of them an sg13g2_buf_4 in the channel that it faces, just outside the halo (commit
e0810fd). Only the ECO stages and the GDS were made again, on the same routed build and the same sign-off parasitics,
and runs 29 and 30 judged the result.

Results
-------

Runs 29 and 30 judged the layout side by side at -j 4, in about 100 and 72 minutes, and every check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 24 and 25 (clock gates)
     - Runs 29 and 30
   * - Synthesized cells
     - 58,772
     - 59,318
   * - Placed cells (sign-off placement)
     - 77,435
     - 78,574
   * - Die, core, utilization
     - 3,138 um, 5.654 mm2, 55.5%
     - 3,142 um, 5.672 mm2, 55.5%
   * - Setup, func and bist at slow
     - +0.088 ns
     - +0.658 ns
   * - Hold, worst mode (fast corner)
     - +0.105 ns
     - +0.085 ns in shift, +0.107 ns in func and bist
   * - Scan capture hold at fast (make capture-timing)
     - +0.073 ns
     - +0.085 ns (+0.305 ns at slow)
   * - Power at the BIST workload, slow
     - 171.7 mW
     - 171.4 mW (clock tree 19.9 mW)
   * - Static IR drop at that power (sign-off)
     - 0.71% (VSS), 0.47% (VDD)
     - 0.92% (VSS), 0.47% (VDD)
   * - Drop at 1.25 times that power (make power-grid)
     - 0.58% VDD, 0.88% VSS
     - 0.59% VDD, 1.16% VSS, every supply wire and via under 70% of its limit
   * - core_clk insertion, skew, macro lead (make clock-tree)
     - 3.118, 0.593, 0.91 to 0.95 ns
     - 3.209, 0.661, 0.97 to 1.06 ns
   * - link_clk insertion, spread of the port registers
     - 2.178 ns, 0.074 ns
     - 1.986 ns (at most 2.2), 0.074 ns
   * - Wire
     - 6.03 m
     - 6.07 m, 674,565 vias
   * - Global route overflow over the adjusted capacity
     - 1,664 tracks on 853 edges
     - 2,893 tracks on 1,842 edges, none short of real tracks

Excerpt of run 29:

::

    PASS  routing      5 of 5 items passed, 3500 s
    PASS  parasitics   3 of 3 items passed, 5527 s
    PASS  electrical   28 of 28 items passed, 5528 s
    PASS  corners      15 of 15 items passed, 5532 s
    PASS  slack        63 of 63 items passed, 5533 s
    PASS  clocks       21 of 21 items passed, 5984 s
    figures: die_area_um2=9.8722e+06 core_area_um2=5.6719e+06 cell_area_um2=1.63e+06 wire_length_um=6.0657e+06
             period_ns=8.333 setup_slack_ns=0.65762 hold_slack_ns=0.085084
    SIGNOFF PARTIAL cell_switch (not signed off): 9 passed

Excerpt of run 30:

::

    PASS  bench        17 of 17 items passed, 2762 s
    PASS  rtl          7 of 7 items passed, 3763 s
    PASS  ir           2 of 2 items passed, 4011 s
    PASS  gatesim      24 of 24 items passed, 4264 s
    figures: bench_cell_interval_cycles=154 ... synth_cells=59318 power_mw=171.44
    SIGNOFF PARTIAL cell_switch (not signed off): 16 passed; not applicable: frozen, rebuilt, levels, faults

The worst setup path moved from the link reset synchronizer into a channel's shift register (+0.088 ns) to +0.658 ns.
The rtl check rests 180 of 47,661 compare points on 64 random runs of 20,000 cycles. The VSS drop rose because its
worst point, by the clock buffers over bank 7, now lies farther from the south VSS pads; it is within both limits.
Global routing overflowed more than before with the same settings; detailed routing and sign-off's routing check
find no violation, and the pending row carries the new figure. Run 30's bench and gatesim used the bench at commit
40981ab; the late cuts on every uplink (commit 0d4a58a) were run in the mutation run below.

The project's supply grid check could not run at first on run 30's files: the VSS stripe at x 2305 now ends inside the
south VSS pad's strap, and the solver's segments across that overlap lay in no single wire. The check now takes such
a segment on the narrowest of the overlapping wires (commit add9efd), and its planted faults still fail. Its maps of run 30 are runs/run30_vdd_drop.png, run30_vss_drop.png,
run30_vdd_density.png and run30_vss_density.png.

Bench and mutants
-----------------

The mutation run on the RTL of commit ce7b7ac with the first bench checks caught 30 of 30 and 18 of 20 in control
logic. The new survivor (95) inverted the condition on which uplink 0's receiver notes a cut cell, so that it took its
note on the wrong edges of a stop. The bench then cut cells of 1, 2, 7, 8 and 9 nibbles with the reset falling in the
first link cycle after the last nibble, first on one uplink each and then on all four, and with that bench (commit
0d4a58a) the run catches 30 of 30 and 19 of 20. The old survivor 99 remains. Coverage is 99.1% of lines and 98.5% of
branches. Own checks on the final netlist: scan shift (chains of 3,991 and 3,992 flops), four-state on the RTL and the
netlist, and lookup latency (6 cycles) pass.

Not run
-------

Sign-off's drc and lvs (see signoff/pending), and the kit's own DRC and LVS decks, were not run on this GDS. make
density was started on it beside runs 29 and 30 and had not ended when this record was written. The hand-off views were not
written again for this layout.
