Clock gates on the FIFO and buffer storage
==========================================

The placed design stood at 90,618 instances (run 18) against the planned 32,000, the largest miss in signoff/pending.
The synthesis report showed why a third of the cells were there: 7,778 storage flops, most of them the words of the
four channel FIFOs and the cell assemblers' buffers, each held its value through an AND-OR-invert cell and an
inverter in front of its data pin (15,140 sg13g2_a22oi_1 and 14,285 sg13g2_inv_1 in 71,234 cells). The plan gives
the design clock gates (sg13g2_slgcp_1 with the test enable on scan_en), and the RTL had their wrapper, but no unit
used it. Synthesis does not infer gates here, because every register is kept under its own name for the sign-off
RTL check.

Change
------

The RTL now writes the channel FIFOs' words and the assemblers' buffer through clock gates (commit "Clock gates on
the channel FIFOs' words"). The uplink FIFOs keep their multiplexers. The scan enable tree takes the gates' test
enables after the flops, so that every gate is open in shift. The layout was rebuilt from synthesis with no other
change of settings, and the floorplan derived a new outline at 52% (die 3,138 um against 3,172 um).

The size of a gate's group was chosen at the clock tree stage, where each trial takes about three minutes:

.. list-table::
   :header-rows: 1

   * - Gates
     - Synthesized cells
     - core_clk insertion (ns)
     - link_clk insertion (ns)
   * - none (committed layout)
     - 71,234
     - 3.210
     - 2.063
   * - one for each FIFO word and buffer half, uplink FIFOs included
     - 56,011
     - 3.438
     - 2.421
   * - one for each word, uplink FIFOs without gates
     - 58,932
     - 3.460
     - 1.963
   * - one for each 40 bits of a word
     - 59,049
     - 3.411
     - 2.003
   * - one for each byte (kept)
     - 58,798
     - 3.147
     - 2.194

A gate over 32 to 65 flops needs one or two levels of buffers below it, and the tree builder deepens every other
branch to match, which took core_clk to within 0.04 ns of its 3.5 ns bound. A gate over one byte drives its eight
flops as a leaf of the tree. Gates in the link tree took its insertion past the 2.2 ns that the ready outputs allow.

Results
-------

Runs 24 (parasitics, slack, clocks, electrical, corners, routing, antenna, placement, equiv) and 25 (design, size,
structure, crossings, macros, grid, power, ir, rtl, gatesim, sdc, constrained, exceptions, bench, goals) judged the
new ECO build side by side, each at -j 4, in 47 and 48 minutes. Every check passed. Run 26 repeated bench and gatesim
with the bench's new link reset sweep (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 to 20 (committed layout)
     - Runs 24 and 25
   * - Synthesized cells
     - 71,208
     - 58,772
   * - Placed cells (sign-off placement)
     - 90,618
     - 77,435
   * - Standard cell area
     - 1.698 mm2
     - 1.617 mm2
   * - Die, core, utilization
     - 3,172 um, 5.817 mm2, 55.3%
     - 3,138 um, 5.654 mm2, 55.5%
   * - Setup, func and bist at slow
     - +0.066 ns
     - +0.088 ns
   * - Hold, worst mode (fast corner)
     - +0.015 ns in shift
     - +0.105 ns in func, bist and shift
   * - Scan capture hold at fast (make capture-timing)
     - +0.015 ns
     - +0.073 ns
   * - Power at the BIST workload, slow
     - 195.4 mW
     - 171.7 mW (clock tree 20.1 mW)
   * - Static IR drop at that power (sign-off)
     - 0.75%
     - 0.71% (VSS), 0.47% (VDD)
   * - Drop at 1.25 times that power (make power-grid)
     - 0.68% VDD, 0.93% VSS
     - 0.58% VDD, 0.88% VSS
   * - core_clk insertion, skew, macro lead (make clock-tree)
     - 3.227, 0.655, 0.98 to 1.10 ns
     - 3.118, 0.593, 0.91 to 0.95 ns
   * - link_clk insertion, spread of the port registers (flow's figures on sign-off's slow parasitics)
     - 2.045 ns in the routed design's record, not taken on this layout
     - 2.178 ns (at most 2.2), 0.074 ns
   * - Wire
     - 6.29 m
     - 6.03 m, 678,713 vias
   * - Global route overflow over the adjusted capacity
     - 2,255 tracks
     - 1,664 tracks on 853 edges, none short of real tracks

Excerpt of run 24:

::

    PASS  parasitics   3 of 3 items passed, 2567 s
    PASS  electrical   28 of 28 items passed, 2568 s
    PASS  corners      15 of 15 items passed, 2569 s
    PASS  slack        63 of 63 items passed, 2569 s
    PASS  clocks       21 of 21 items passed, 2799 s
    figures: die_area_um2=9.847e+06 core_area_um2=5.6538e+06 cell_area_um2=1.6171e+06 wire_length_um=6.0281e+06
             period_ns=8.333 setup_slack_ns=0.088024 hold_slack_ns=0.10538
    SIGNOFF PARTIAL cell_switch (not signed off): 9 passed

Excerpt of run 25:

::

    PASS  ir           2 of 2 items passed, 1918 s
    PASS  rtl          7 of 7 items passed, 1947 s
    PASS  gatesim      24 of 24 items passed, 2275 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_cell_interval_cycles=154 ... synth_cells=58772 power_mw=171.73
    SIGNOFF PARTIAL cell_switch (not signed off): 15 passed; not applicable: frozen

The worst setup path is still the one from the link reset synchronizer into a channel's shift register, now +0.088 ns.
The rtl check rests 120 of 47,562 compare points on 64 random runs of 20,000 cycles (209 of 47,663 before). The
placed design is 2.4 times the planned 32,000 instances, and the pending row stays with the new figure.

Mutants and the bench
---------------------

The mutation run on the new RTL (CI's groups, -j 6) caught 29 of 30 in the default draw. The survivor stuck the
clock of the gate over bit 64, the start-of-cell flag, of word 5 in channel 1's FIFO. In steady traffic a cell's
first word lands only on words 0, 8 and 4 of the 12, so no run of the bench ever wrote that bit as 1. test=reset_link
now adds nine pairs of link resets, the second of each cutting every channel's first burst after 0 to 8 words, and
then asks three cells of every channel. The mutant then fails that run (``dl1 sends a nibble outside a cell (no
sof)``), and the draw is caught 30 of 30 and 18 of 20 in control logic, with the older survivors 94 and 99 left.

Layer density
-------------

``make density BUILD=build/flow_eco THREADS=4`` passed all 30 density rules on the new GDS in 88 minutes, beside the
sign-off runs:

::

    density: AFil.g    Activ      global       min  35.0 %  is     35.66 %  pass
    density: GFil.g    GatPoly    global       min  15.0 %  is     15.40 %  pass
    density: M2Fil.h   Metal2     49 windows   min  25.0 %  worst  29.59 %  pass
    density: M3Fil.h   Metal3     49 windows   min  25.0 %  worst  32.40 %  pass
    density: M5Fil.h   Metal5     49 windows   min  25.0 %  worst  30.99 %  pass
    density PASS: 30 rules on cell_switch

Global Activ and GatPoly still pass by only 0.66 and 0.40 points.

The kit's DRC deck
------------------

The kit's deck (``run_drc.py --no_density --disable_extra_rules``) was run directly on the new GDS, alone on the
machine. With four parts at once (``--mp=4``) 31 of its 37 tables ended within 45 minutes, and the only markers were the
1,045 Pad.fR markers at the bond pads that sign-off notes and does not count (604 on Metal2, 105 on TopMetal2, 84 on
each other metal). The three filler tables each grew past the machine's 47 GB at the deck's 15 threads, and the
memory watch ended the run; the angle, off-grid and seal ring tables had not ended then. Run alone at 4 threads
through the deck's own command, the Activ filler table ended in 57 minutes at up to about 32 GB with no marker. The
GatPoly and Metal(n) filler tables, angle, off-grid and seal ring were not judged on this GDS.

.. list-table::
   :header-rows: 1

   * - Tables
     - Result on the new GDS
   * - 31 tables (front end, wells, contacts, Metal1 to TopMetal2, vias, pads, passivation, latch-up and the rest)
     - ended; 1,045 Pad.fR markers in the pad table, none elsewhere
   * - activfiller (4 threads)
     - ended, no marker
   * - gatpolyfiller, metalnfiller, angle, offgrid, sealring
     - not ended

Hand-off views
--------------

``make handoff`` wrote the thirteen views of this layout into build/flow_eco/handoff with their checksums: the GDS,
the LEF abstract (3,138 x 3,138 um, pins on the bond pads), the netlists with and without supplies, the constraints
of func, bist and shift, and the parasitics and timing model at each of the three corners. Its sign-off extraction
took about 35 minutes beside the density run; the other views take seconds each.

Not run
-------

Sign-off's drc and lvs on the new GDS (see signoff/pending; drc needs about nine hours and lvs more memory than the
machine has). make kit-lvs was not run. Five tables of the kit's DRC deck were not judged on the new GDS (above). The scan shift and four-state checks pass on the final netlist, and the flow
checks of CI (ci-flow, floorplan faults, constraint fault, equivalence, early run) pass on the new flow build.
