Routed design and whole sign-off runs
=====================================

The full design (NUM_BEAMS 12) was taken through detailed routing, the repair on the routed database, the final
stage and the GDS with seal ring and fill, and the sign-off command was run on it whole. The picture ``routed.png``
(north up, supply nets hidden) shows the final layout of the second build below.

Builds
------

Three builds decided something. Each was made by make from synthesis on, with 8 threads.

.. list-table::
   :header-rows: 1

   * - Build
     - Changes
     - Used for
   * - First routed build
     - 60 um column gap and 130 um channels, pad straps clear of the grid's cuts, chains from the input pads' registers,
       routing stages
     - whole sign-off run 1
   * - Second routed build (RTL freeze)
     - reset control through kept muxes, port budgets at the pins, clocks propagated after the tree
     - whole sign-off run 2
   * - ECO build
     - flow/eco.tcl on the second build, on the parasitics of run 2
     - sign-off run 3 (timing and layout checks)

Second build, stage by stage
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 71,234 cells, 15,933 registers, 12 s
   * - Global route
     - no gcell edge short of real tracks; 2,255 tracks over the adjusted capacity on 1,703 edges, 2,169 after repair
   * - Detailed route
     - 0 violations, 0 antenna faults, 6.28 m of wire, 742,800 vias, 53 s
   * - Repair on the routes, shift
     - hold -0.191 to +0.092 ns at fast on the layout tool's extraction, 256 hold buffers
   * - Repair on the routes, func
     - setup and limits at slow, two rounds; the layout tool's own figures for the pad paths are pessimistic (see the
       implementation document, Routing and the final database)
   * - Final
     - 90,075 placed instances besides 197,609 fill cells, 55.3% utilization before fill
   * - GDS
     - metal fill 3 s, 39,920 Activ and GatPoly fill tiles 19 s, 221 MB

Whole sign-off run 1
--------------------

The first run ended during its decks, when the session's runs were stopped, so it left no report. Its log gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage
     - pass
   * - placement
     - pass after the corner pads' regions stopped overlapping (a flop in the overlap of two regions had failed it)
   * - structure, antenna, grid, equiv, parasitics, power, corners, routing, macros, gatesim, exceptions, constrained,
       clocks
     - pass
   * - crossings
     - fail: no crossing entries yet, and the three reset pads reached about 3,200 running registers through test-mode
       choices that synthesis had merged into gates
   * - sdc
     - fail: port delays counted from the clock tree's mean arrival, where the limits hold the budgets at the pins
   * - electrical
     - fail: the 33 output pads under the 10 pF board load, one slew miss of 0.0002 ns and two load misses on repair
       buffers
   * - slack
     - every setup and hold met but output hold in shift at fast, -0.093 ns on dl1_data[3]

Each fail led to a change in the second build: crossing entries, kept muxes in reset control (the RTL freeze commit),
pin-based port budgets, the output pads' outside pins listed under [[timing.macro_pin]], and margins for the repair of
limits on the routes.

Whole sign-off run 2
--------------------

The second run, on the second build, had not ended when the session ended (about 100 minutes in). Its log and its
timing files gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, structure, placement, antenna, grid, equiv, coverage, crossings, macros, parasitics
     - pass
   * - electrical
     - pass, with the 33 output pads' outside pins held to their tables under the board load
   * - slack, from the timing files
     - func and bist at slow: setup -0.033 ns on one path (into ``u_write_xbar.bank_write_data[78]``), hold +0.271 ns;
       at fast: hold +0.066 ns at a macro input; shift at fast: hold -0.033 ns into a scan input; every other setup,
       hold, recovery and removal met
   * - routing, power, ir, rtl, drc, lvs, clocks, sdc, constrained, exceptions, mutants, gatesim, record
     - had not ended

ECO and sign-off run 3
----------------------

Run 2 left one setup miss in func and bist at slow (-0.033 ns, into ``u_write_xbar.bank_write_data[78]``) and one
hold miss in shift at fast (-0.033 ns, into the scan input of ``gen_uplink[3].u_uplink.capture_data[1]``). The timing
of the final database on run 2's own parasitics, in the flow's timing script, gave the same setup miss (-0.032 ns),
where the layout tool's own extraction had shown +0.63 ns. ``flow/eco.tcl`` repaired both on those parasitics: one
gate resized (setup +0.251 ns), then 283 hold buffers at the fast corner in shift, and the changed nets were routed
again with no violation and no antenna fault.

Run 3 took the ECO build through the timing and layout checks that an ECO can move (placement, antenna, equiv,
electrical, slack, routing and clocks) with ``--only``. Placement, antenna, equiv, routing (the router's checker afresh, with no open or short) and slack passed: every setup, hold,
recovery, removal and pulse width is met in every mode and corner, with setup +0.250 ns at slow and hold +0.099 ns at
fast as the worst. Electrical failed on one pin, the A_DIN[51] input of
bank6, whose new hold buffer gives it 0.701 ns of slew at slow against 0.595 ns. The ECO now repairs hold in shift
first and then slew, load and setup in func at slow, and a fourth build was made that way (``--only slack,electrical``
as run 4). Run 4's verdict lines had not been printed when the session ended, but its timing files, written by
sign-off's sessions of every mode and corner, show setup +0.251 ns at slow and hold +0.099 ns at fast as the worst,
and no slew or load miss on any pin but the 33 output pads' outside pins, which the configuration holds to their
tables.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through every chain, final netlists of the second and ECO builds
     - pass, chains of 3,983 to 3,984 flops
   * - Four-state run, final netlists of the second and ECO builds
     - pass
   * - Core clock tree on run 2's slow parasitics (make clock-tree)
     - pass: insertion 3.168 ns, skew 0.602 ns, macros 0.803 to 0.963 ns ahead; link_clk insertion 2.045 ns
   * - Lookup latency (make lookup-latency, RTL)
     - pass: 6 cycles on every uplink, limit 6
   * - Supply grid at 1.25 times the virus (make power-grid)
     - not run on the final layout, whose whole run had not reached ir; on the first routed trial
       (same grid) 0.66% and 1.40% drop at 1.25 times the BIST power, every supply wire and via under 70%
   * - Every check on its planted bad input (make check-faults)
     - each fails as it must

Not run
-------

The decks (DRC and LVS) on the final GDS, the IR drop and current density of the final layout, the power of the final
netlist, the proof of the final netlist against the RTL, and a whole run on the ECO build. The kit's density deck was
started on a trial GDS with metal fill alone and stopped after 36 minutes without a result.
