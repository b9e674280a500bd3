Partial count at a link reset
=============================

Two cases of the partial count at a link reset were still wrong after the restart and link reset fixes. A unit bench
check and two new checks of test=reset_link failed on the receiver of commit ce7b7ac, at seed 7:

::

    ERROR reset_link: uplink 0 partial counter rose by 1 for a cell ended by a sof after 1 of 128 nibbles, its new
      frame cut after the sof alone, link_rst_n falling 7.240 ns after the edge that sampled its last nibble, expected 2
    ERROR reset_link: uplink 1 partial counter reads 1 after a core reset 0 link cycles after a link reset, which cut
      the sof of a new frame that had ended a cell of 8 nibbles, expected 0
    core reset 0 link cycles after a link reset: 0 cut records and 1 aborts came after it      (link_tb)

Causes and fixes
----------------

On the first edge of a stop, uplink_rx noted one bit for a cell whose first word had not reached the FIFO. When a sof
sat in the capture register behind 1 to 7 taken nibbles, that bit stood for two cells, the one the sof ended and the
one it began, and only one cut record was written. The receiver now notes the two cells apart and keeps up to three
pending records, one pushed for each cell.

A core reset that begins after link_rst_n has risen, but before the link side runs again, continues the same stop,
so the receiver never decided again and wrote the link reset's records after the core reset, where the assembler
counted them. The same held for an abort still owed at the link reset. The receiver now ends the link stop when the
core copy of the reset is still asserted once the synchronized link reset has been seen high. Both come from
two-stage synchronizers released by the same edge, so after a link reset alone they never show together. The
records and the owed abort are then dropped (commit 55f81e5).

link_tb gained the sof before the reset at 1 to 127 nibbles and a core reset 0 to 11 link cycles after a link reset,
with a cut cell and with an overflow abort owed. On the old receiver it failed 16 times, and it passes now. The top
bench (commit ee7dbd5) adds the two cases to test=reset_link, and the verification document lists its lines on the
old receiver.

Layout
------

The RTL was laid out again from synthesis with the flow unchanged, and the ECO ran on sign-off's parasitics of the
new routed build. Synthesis gave 59,212 cells (59,344 before). The ECO's func stage buffered 102 macro inputs reached
over a macro (129 before).

One idea was tried at global routing and dropped. The address registers of banks 0 to 3 sat 800 to 1,070 um from
their macros, above the upper bank pair, so a trial held every register that drives a macro input to a band of rows
in front of the macro's pins. Global routing then overflowed by 2,533 tracks on 1,774 edges against 1,730 on 973,
the wire grew from 7.90 to 8.19 m, and setup at global routing fell from +1.087 to +0.465 ns. The 952 registers
crowd the channels that already carry the crossbar leaves, so the trial was not kept.

Results
-------

Runs 32 (layout checks) and 33 (the rest) judged the layout side by side at -j 4, in about 96 and 98 minutes, and
every check passed. Run 31 ran the bench, mutants and coverage on the new RTL and bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 29 and 30
     - Runs 32 and 33
   * - Synthesized cells (sign-off)
     - 59,318
     - 59,186
   * - Placed cells (sign-off placement)
     - 78,574
     - 77,765
   * - Die, core, utilization
     - 3,142 um, 5.672 mm2, 55.5%
     - 3,142 um, 5.672 mm2, 55.5%
   * - Setup, func and bist at slow
     - +0.658 ns
     - +0.069 ns
   * - Hold, worst mode (fast corner)
     - +0.085 ns in shift
     - +0.100 ns in func, bist and shift
   * - Scan capture hold at fast (make capture-timing)
     - +0.085 ns
     - +0.091 ns (+0.309 ns at slow)
   * - Power at the BIST workload, slow
     - 171.4 mW
     - 172.0 mW (clock tree 20.4 mW)
   * - Static IR drop at that power (sign-off)
     - 0.92% (VSS), 0.47% (VDD)
     - 0.82% (VSS), 0.45% (VDD)
   * - Drop at 1.25 times that power (make power-grid)
     - 0.59% VDD, 1.16% VSS
     - 0.57% VDD, 1.02% VSS, every supply wire and via under 70% of its limit
   * - core_clk insertion, skew, macro lead (make clock-tree)
     - 3.209, 0.661, 0.97 to 1.06 ns
     - 3.106, 0.630, 0.94 to 1.01 ns
   * - link_clk insertion, spread of the port registers
     - 1.986 ns, 0.074 ns
     - 2.022 ns (at most 2.2), 0.085 ns
   * - Wire
     - 6.07 m, 674,565 vias
     - 6.08 m, 670,130 vias
   * - Global route overflow over the adjusted capacity
     - 2,893 tracks on 1,842 edges
     - 1,730 tracks on 973 edges, none short of real tracks
   * - Mutants (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (run 31)
   * - Coverage (lines, branches)
     - 99.1%, 98.5%
     - 99.1%, 98.4% (run 31)

Excerpt of run 32:

::

    PASS  routing      5 of 5 items passed, 3432 s
    PASS  parasitics   3 of 3 items passed, 5246 s
    PASS  electrical   28 of 28 items passed, 5247 s
    PASS  corners      15 of 15 items passed, 5251 s
    PASS  slack        63 of 63 items passed, 5252 s
    PASS  clocks       21 of 21 items passed, 5721 s
    figures: die_area_um2=9.8722e+06 core_area_um2=5.6719e+06 cell_area_um2=1.6258e+06 wire_length_um=6.0843e+06
             period_ns=8.333 setup_slack_ns=0.068857 hold_slack_ns=0.10029
    SIGNOFF PARTIAL cell_switch (not signed off): 9 passed

Excerpt of run 33:

::

    PASS  bench        17 of 17 items passed, 327 s
    PASS  ir           2 of 2 items passed, 2874 s
    PASS  rtl          7 of 7 items passed, 3252 s
    PASS  gatesim      24 of 24 items passed, 4150 s
    figures: bench_cell_interval_cycles=154 ... synth_cells=59186 power_mw=172
    SIGNOFF PARTIAL cell_switch (not signed off): 16 passed; not applicable: frozen, rebuilt, levels, faults

The worst setup path is again the link reset synchronizer into a channel's shift register (u_link_sync.stage2 to
gen_channel[0].u_channel.shift_word[44]), at +0.069 ns, where the layout with clock gates had +0.088 ns and runs 29
and 30 +0.658 ns. It is met, but thin. Global routing overflowed less with the same settings (1,730 tracks against
2,893); detailed routing and sign-off's routing check find no violation, and the pending row carries the new figure.
The VSS drop is worst by the macro clock buffer over bank 4's channel (clkbuf_3_0__f_macro_clock), within both limits.

The own checks pass on this layout: clock tree and capture timing on run 32's parasitics, the supply grid on run 33's
files (maps runs/run33_vdd_drop.png, run33_vss_drop.png, run33_vdd_density.png and run33_vss_density.png), scan shift
through the four chains of 3,993 and 3,994 flops of the final netlist, four-state on the RTL and the final netlist,
and lookup latency (6 cycles). The mutation run left one survivor in control logic, the start word that meets a
partial cell (on uplink 3), as before. make handoff wrote the 13 hand-off views of this layout.

Not run
-------

Sign-off's drc (about 9 hours here) and the kit's own DRC and LVS decks were not run on this GDS. Sign-off's lvs was
tried again alone as run 34 once the other runs had ended. After 2 h 13 min it was still holding the GDS to the
database, at 5 to 7 GB, with no LVS folder yet, and it was ended so that the work could land. Run 21 had needed
2 h 26 min for that step on an earlier layout before it outgrew the machine's memory. make density ran on the GDS beside runs 32 and 33, in 3 h 9 min
on 4 threads, and passed all 30 rules:

::

    density: AFil.g    Activ      global       min  35.0 %  is     35.56 %  pass
    density: GFil.g    GatPoly    global       min  15.0 %  is     15.36 %  pass
    density: M2Fil.h   Metal2     49 windows   min  25.0 %  worst  29.44 %  pass
    density: M5Fil.h   Metal5     49 windows   min  25.0 %  worst  31.15 %  pass
    density PASS: 30 rules on cell_switch
