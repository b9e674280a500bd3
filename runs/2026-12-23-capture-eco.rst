Capture repair and whole sign-off run
=====================================

The ECO build became a make target (``make eco``) and gained a repair of scan capture hold. The sign-off command was
then run whole on it (run 5), from a clean checkout of commit 88e34e5. The picture ``eco_final.png`` (north up, supply
nets hidden) shows its final layout.

Builds
------

Each build was made by make with 8 threads. A rebuild from synthesis gave the same netlist, chains, final database,
DEF and netlist as the second routed build (the RTL freeze build of the run record Routed design and whole sign-off
runs), in 8.5 minutes. The ECO build made twice from the same inputs gave identical databases, DEF and netlist.

.. list-table::
   :header-rows: 1

   * - ECO stage
     - Mode and corner
     - Result
   * - eco_shift
     - shift, fast
     - 283 hold buffers, 56 cells resized
   * - eco_capture_fast
     - capture, fast
     - 256 endpoints from -0.404 ns to +0.111 ns with 1,179 buffers and delay cells and 182 cells resized
   * - eco_capture_slow
     - capture, slow
     - 2 buffers
   * - eco_func
     - func, slow
     - 3 slew and 7 load misses repaired (12 resized, 16 buffers), setup met with margin
   * - final
     - 
     - 196,331 fill cells, 0 router violations and 0 antenna faults after each stage, utilization 55.6%

Scan capture
------------

Timed with ``constraints/capture.sdc`` on sign-off's parasitics of each layout (``make capture-timing``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold at slow (ns)
     - Hold at fast (ns)
     - Setup at slow (ns)
   * - Before the capture repair (fourth ECO build)
     - -0.728, 256 endpoints
     - -0.404, 256 endpoints
     - +9.69
   * - Capture ECO build
     - +0.301
     - +0.077
     - +9.42

Every failing endpoint before the repair was a channel FIFO read (storage to ``shift_word``).

Whole sign-off run 5
--------------------

The run was stopped by the machine after 2 hours 45 minutes, in its routing check: the sign-off process had grown to
48 GB, over the machine's memory, and was ended by the kernel. It left no report. Its log gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, placement, structure, antenna, crossings, coverage, grid, equiv, parasitics
     - pass
   * - electrical, exceptions, constrained, sdc, corners, gatesim, macros
     - pass
   * - slack
     - pass, 63 of 63: setup +0.034 ns in func and bist at slow (link reset synchronizer into a channel's
       ``shift_word``), hold +0.111 ns at fast and +0.300 ns at slow, shift setup +9.42 ns
   * - clocks
     - fail, 18 of 21: clock pin slew 167.02 ps at typical against 150 ps on 3 of 15,933 pins, the read data registers
       [39], [45] and [51] of bank 6, in every mode. One leaf buffer of the core tree drives them from about 250 um
       away. The same miss was in run 3, so it comes from the clock tree of the routed build.
   * - routing, power, ir, rtl, drc, lvs, record
     - had not ended

Own checks on run 5's files
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Core clock tree (make clock-tree)
     - pass: insertion 3.169 ns, skew 0.603 ns, macros 0.802 to 0.963 ns ahead
   * - Scan capture (make capture-timing)
     - pass, as above
   * - Scan shift and four-state on the ECO build's final netlist
     - pass, chains of 3,983 to 3,984 flops
   * - Every check on its planted bad input (make check-faults)
     - each fails as it must

Deck run
--------

A run of drc and lvs alone (``--only drc,lvs``) on the same GDS was started after run 5 ended. After 70 minutes it
was still in its own preparation, at 10 GB and growing, with no deck started, when the session ended. DRC and LVS of
the final GDS are therefore not judged.

After run 5
-----------

A clock stage was added to the ECO before func (see the implementation document, Routing and the final database). On
a trial ECO build it put one sg13g2_buf_8 before the three far sinks of that leaf. On the layout tool's own
extraction at typical, their clock slew fell from 89 ps to below the next worst pin (72 ps, bank 4), and func and
scan timing at slow and fast did not move. No sign-off run has been made on a build with the clock stage.
