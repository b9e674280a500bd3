Clock stage and whole sign-off run 6
====================================

The builds were made again from the committed files on a new machine, and the sign-off command (version 1.6d) was
run whole on the ECO build with the clock stage, from a clean checkout of commit 843a0b7 (run 6). The picture
``signoff_run6.png`` (north up, supply nets hidden) shows that layout. Run 6 showed that the clock stage of that
commit broke the skew bound, so the stage was changed (commit b590a75) and the new ECO build was judged by runs of
some checks (runs 7 and 8).

Builds
------

``make eco`` on 8 threads first ran a second flow in the ECO folder instead of the ECO stages, because the final
stage's source was taken from the environment of the outer make. The Makefile now sets it, and stops a make in an
ECO folder that is not given its routed build. The routed build and the ECO stages then gave the same repairs as in
the run record Capture repair and whole sign-off run (283 shift hold buffers, 1,179 capture hold buffers and delay
cells, 2 more at slow, 16 buffers and 12 resized cells in func), with 0 router violations and 0 antenna faults after
each stage. The whole flow took about 10 minutes and the ECO stages under 2 minutes, after 35 minutes of sign-off
parasitics of the routed build.

Clock stage
-----------

Run 5 failed clock pin slew on three read data registers of bank 6 (167 ps at typical against 150 ps), which one
leaf buffer reached from about 250 um away.

.. list-table::
   :header-rows: 1

   * - Clock stage
     - Bank 6 registers
     - Core clock tree (make clock-tree, sign-off's slow parasitics)
     - Sign-off clocks
   * - None (run 5)
     - 167 ps of slew at typical
     - insertion 3.169 ns, skew 0.603 ns
     - fail on 3 pins
   * - A buffer in series (commit 843a0b7, run 6)
     - slew met, arrival 0.19 ns later, the latest of the tree
     - insertion 3.362 ns, skew 0.796 ns: fail
     - pass
   * - A copy of the nearest leaf buffer with room, on that leaf's input net (commit b590a75, runs 7 and 8)
     - 71 ps of slew at slow on the layout tool's extraction, arrival with their neighbours on that leaf
     - insertion 3.143 ns, skew 0.577 ns: pass
     - pass (run 8)

A first try that hung the new buffer on the slow leaf's own input net made that net's other three leaves 0.23 ns
later, and was not kept.

Whole sign-off run 6
--------------------

The run was ended by the kernel for want of memory after 2 hours 57 minutes, 8 minutes after its LVS step began:
the sign-off process had grown to 49 GB (kernel log: ``Out of memory: Killed process 9432 (python3) ...
anon-rss:48990452kB``). It left no report. Its log gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, placement, structure, antenna, grid, equiv, coverage, crossings, macros
     - pass
   * - parasitics, electrical, exceptions, constrained, sdc, corners
     - pass
   * - slack
     - pass, 63 of 63: setup +0.034 ns in func and bist at slow, hold +0.111 ns at fast and +0.300 ns at slow, shift
       setup +9.417 ns
   * - clocks
     - pass, 21 of 22; the one fail is the pending row of run 5's slew miss, under which nothing failed
   * - routing
     - pass, 5 of 6; the one fail is the pending row, under which nothing failed. 0 router violations, no open or
       short (the same check on the routed build before the ECO: 0 violations, 812 s)
   * - power, ir, rtl, drc, lvs, gatesim, mutants, goals, faults, record
     - had not ended

A run of drc and lvs alone on the routed build's GDS, started beside run 6, was still in sign-off's own comparison of
the GDS with the database after 43 minutes (14 GB) and was stopped, so that run 6 had the memory.

Runs 7 and 8 on the ECO build of commit b590a75
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - 7 (parasitics, clocks, slack, electrical)
     - parasitics, electrical, slack
     - pass; slack as run 6 in every mode and corner
   * - 7
     - clocks
     - not ended: the run was stopped when run 6 took the machine's memory
   * - 8 (clocks, power, ir)
     - power
     - pass, 5 of 6; the one fail is the pending row, under which nothing failed. 195.3 mW summed over the instances
       at slow, over the BIST window of the workload (214.9 to 307.7 us)
   * - 8
     - ir
     - pass, 2 of 3; the one fail is the pending row, under which nothing failed. VDD and VSS fed at their five pads
       each on TopMetal2; worst drop 8.3 mV (0.77%) against 5%
   * - 8
     - clocks
     - pass, 21 of 22; the one fail is the pending row of run 5's slew miss, under which nothing failed. Worst clock
       pin slew 69.6 ps

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 6's layout
     - Commit b590a75's layout
   * - Core clock tree (make clock-tree)
     - fail: insertion 3.362 ns, skew 0.796 ns over 0.7
     - pass: insertion 3.143 ns, skew 0.577 ns, macros 0.802 to 0.963 ns ahead (run 7's parasitics)
   * - Scan capture (make capture-timing)
     - pass: hold +0.077 ns at fast, +0.301 ns at slow
     - pass, the same figures
   * - Scan shift and four-state on the final netlist
     - pass, chains of 3,983 to 3,984 flops
     - pass
   * - Supply grid at 1.25 times the BIST power (make power-grid)
     - not run
     - pass on run 8's files: drop 0.653% on VDD and 0.965% on VSS against 2%, every supply wire and via under 47%
       of its current limit (Metal1 rails 46.2% at most); cell pins in rows up to 56% on Metal1, not judged. Maps ``run8_vdd_drop.png``,
       ``run8_vss_drop.png``, ``run8_vdd_density.png`` and ``run8_vss_density.png``

Not judged on the committed layout: routing, drc, lvs, rtl, gatesim, mutants, goals, faults and record. Routing was
judged on run 6's layout, which differs by one buffer and three moved clock pins.
