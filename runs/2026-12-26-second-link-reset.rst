Second link reset after a cut
=============================

A second link reset that began 2 to 5 link cycles after the first one rose lost the first one's partial counts. The
new check of test=reset_link failed on the receiver of commit 55f81e5 at seeds 7 and 21 to 24, for example:

::

    ERROR reset_link: uplink 0 partial counter rose by 0 for a cell of 1 nibble cut by a link reset, a second link
      reset 4 link cycles and 7.459 ns after it, expected 1
    second link reset 3 cycles after a link reset, 1 cut: 0 cut records, wanted 1      (link_tb)

Cause and fix
-------------

uplink_rx ended a link stop as a core reset's when core_in_reset_link was set after the synchronized link reset had
been seen high. core_in_reset_link is held by the link reset itself, so a second link reset set it at once, while the
receiver's own copy of the link reset still read high for two more edges. In that window the receiver dropped the
first reset's cut records and the abort it still owed, and since the side had not run in between, nothing was decided
again.

reset_control now keeps one more copy of the core reset in the link domain, core_reset_seen_link, which the link
reset does not force and only the FIFO clear resets. The receiver drops its records only while that copy is set
during a link stop, so any number of link resets before the side runs again keeps them, and a core reset during or
after a link reset drops them (commit 68884e8). The two new flops are cleared with the FIFO pointers, and the copy is
synchronized like the others, so no running register sees an asynchronous change.

link_tb gained two link resets 0 to 14 link cycles apart behind 1 to 7 nibbles, with and without a sof behind them,
and core resets inside a link reset or overlapped by a second one. Its assembler model now counts the cut records
and aborts that it pops during a link reset, as the assembler does. The top bench (commit a75602f) adds thirteen
pairs of link resets to test=reset_link, at d = 0 to 8 and 2 to 5 again.

Layout
------

The RTL was laid out again from synthesis with the flow unchanged, and the ECO ran on sign-off's parasitics of the
new routed build. Synthesis gave 59,259 cells (59,212 before). The ECO's func stage buffered 108 macro inputs reached
over a macro (102 before).

The clock tree of this layout came out different with the same settings: 3,105 leaf buffers and inverters, most of
them of drive 1 and 2, where the layout before had 1,511, most of drive 4 and 8. Placed instances rose to 81,233
(77,765 before), while core_clk insertion fell from 3.106 to 2.635 ns. The cause was not looked into.

Results
-------

Runs 36 (layout checks) and 37 (the rest) judged the layout side by side at -j 4, in about 103 and 107 minutes,
beside sign-off's lvs (run 38) and make density, and every check passed. Run 35 ran the bench, mutants and
coverage on the new RTL and bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 32 and 33
     - Runs 36 and 37
   * - Synthesized cells (sign-off)
     - 59,186
     - 59,233
   * - Placed cells (sign-off placement)
     - 77,765
     - 81,233
   * - Die, core, utilization
     - 3,142 um, 5.672 mm2, 55.5%
     - 3,142 um, 5.672 mm2, 55.7%
   * - Setup, func and bist at slow
     - +0.069 ns
     - +0.048 ns (recovery), +0.055 ns (data)
   * - Hold, worst mode (fast corner)
     - +0.100 ns in func, bist and shift
     - +0.080 ns in func, bist and shift
   * - Scan capture hold at fast (make capture-timing)
     - +0.091 ns (+0.309 ns at slow)
     - +0.080 ns (+0.298 ns at slow)
   * - Power at the BIST workload, slow
     - 172.0 mW
     - 170.8 mW
   * - Static IR drop at that power (sign-off)
     - 0.82% (VSS), 0.45% (VDD)
     - 0.68% (VSS), 0.45% (VDD)
   * - Drop at 1.25 times that power (make power-grid)
     - 0.57% VDD, 1.02% VSS
     - 0.56% VDD, 0.85% VSS, every supply wire and via under 70% of its limit
   * - core_clk insertion, skew, macro lead (make clock-tree)
     - 3.106, 0.630, 0.94 to 1.01 ns
     - 2.635, 0.542, 0.85 to 0.92 ns
   * - link_clk insertion, spread of the port registers
     - 2.022 ns, 0.085 ns
     - 1.889 ns (at most 2.2), 0.054 ns
   * - Wire
     - 6.08 m, 670,130 vias
     - 5.90 m, 679,614 vias
   * - Global route overflow over the adjusted capacity
     - 1,730 tracks on 973 edges
     - 2,594 tracks on 1,654 edges, none short of real tracks
   * - Mutants (all, control)
     - 30 of 30, 19 of 20 (run 31)
     - 30 of 30, 19 of 20 (run 35)
   * - Coverage (lines, branches)
     - 99.1%, 98.4% (run 31)
     - 99.1%, 98.4% (run 35)

Excerpt of run 36:

::

    PASS  routing      5 of 5 items passed, 3815 s
    PASS  parasitics   3 of 3 items passed, 5625 s
    PASS  electrical   28 of 28 items passed, 5626 s
    PASS  corners      15 of 15 items passed, 5631 s
    PASS  slack        63 of 63 items passed, 5632 s
    PASS  clocks       21 of 21 items passed, 6182 s
    figures: die_area_um2=9.8722e+06 core_area_um2=5.6719e+06 cell_area_um2=1.6387e+06 wire_length_um=5.9037e+06
             period_ns=8.333 setup_slack_ns=0.048313 hold_slack_ns=0.080381
    SIGNOFF PARTIAL cell_switch (not signed off): 9 passed

Excerpt of run 37:

::

    PASS  bench        17 of 17 items passed, 3056 s
    PASS  rtl          7 of 7 items passed, 3999 s
    PASS  ir           2 of 2 items passed, 4462 s
    PASS  gatesim      24 of 24 items passed, 4777 s
    figures: bench_cell_interval_cycles=154 ... synth_cells=59233 power_mw=170.78
    SIGNOFF PARTIAL cell_switch (not signed off): 16 passed; not applicable: frozen, rebuilt, levels, faults

The worst setup check is now the recovery of bank 5's read data registers from the datapath reset register
(u_core.u_control.datapath_reset_q to u_core.u_bank5.u_sram.u_access.read_data[0]/RESET_B) at +0.048 ns, and the worst
data path runs from the same register to a clock gate of channel 0's FIFO at +0.055 ns. Both are met, but thin. The
link reset synchronizer path that was worst before is not among them. Hold is worst at the descriptor memory 1 data
input A_DIN[6], +0.080 ns at fast. Global routing overflowed more with the same settings (2,594 tracks against 1,730),
mostly vertical in the column between the stacks of banks 4 to 7; detailed routing and sign-off's routing check find
no violation, and the pending row carries the new figure. The VSS drop is worst by the macro clock buffer over bank
4's channel (clkbuf_5_0__f_macro_clock), within both limits.

The own checks pass on this layout: clock tree and capture timing on run 36's parasitics, the supply grid on run 37's
files (maps runs/run37_vdd_drop.png, run37_vss_drop.png, run37_vdd_density.png and run37_vss_density.png), scan shift
through the four chains of 3,994 flops of the final netlist, four-state on the RTL and the final netlist, and lookup
latency (6 cycles). The mutation run left one survivor in control logic, the start word that meets a partial cell (on
uplink 3), as before. make handoff wrote the 13 hand-off views of this layout. The layout picture is
runs/double_link_reset.png.

Not run
-------

Sign-off's drc (about 9 hours here) and the kit's own DRC and LVS decks were not run on this GDS. Sign-off's lvs was
tried again as run 38, started with runs 36 and 37 and beside make density and make handoff. It held the GDS to the
database for 3 h 14 min at 4 to 13 GB, made its LVS folder, then grew to 40 GB within ten minutes, and the kernel
ended it for want of memory, with no verdict:

::

    11:56 avail 34 GB
    12:01 avail 22 GB
    12:05 avail 5 GB
    Out of memory: Killed process 6096 (python3) total-vm:58584272kB, anon-rss:40224180kB

make density ran on the GDS beside runs 36 to 38, in 3 h 32 min on 4 threads, and passed all 30 rules:

::

    density: AFil.g    Activ      global       min  35.0 %  is     35.54 %  pass
    density: GFil.g    GatPoly    global       min  15.0 %  is     15.31 %  pass
    density: M2Fil.h   Metal2     49 windows   min  25.0 %  worst  29.00 %  pass
    density: M5Fil.h   Metal5     49 windows   min  25.0 %  worst  30.07 %  pass
    density PASS: 30 rules on cell_switch
