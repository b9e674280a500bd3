Remaining checks and decks on the committed layout
==================================================

Runs 19 to 21 judge the committed ECO build (build/flow_eco of commit 24d9c23, the layout of run 18) with the
checks that run 18 left out. Run 19 is sign-off's drc alone, run 20 every other check that can run in a part, and
run 21 lvs alone.
The kit's LVS deck (``make kit-lvs``) ran beside them. The picture ``routed_topmetal1.png`` (north up) is now this
layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - 19
     - drc (-j 6)
     - see Decks below
   * - 20
     - design, size, structure, crossings, frozen, macros, grid, power, ir, rtl, gatesim, sdc, constrained,
       exceptions, bench, goals (-j 4, 1 h 49 min)
     - 15 pass, frozen not applicable (the configuration freezes nothing). Power 195.4 mW at the BIST workload,
       IR drop 0.75% (8.06 mV) at slow; gatesim 24 of 24; rtl 7 of 7, with 209 of 47,663 compare points resting on
       20,000 random cycles; goals passes with the bench in the same run (154 cycles a cell)
   * - 21
     - lvs (-j 4)
     - see Decks below

With run 18, every check that sign-off runs in parts has now passed on this layout but drc and lvs. The checks that
need a whole run (rebuilt, levels, faults, record) and lock, coverage and mutants were not run here; the last three
run in CI on every commit.

Excerpt of run 20:

::

    PASS  grid         11 of 11 items passed, 3180 s
    PASS  macros       11 of 11 items passed, 3853 s
    PASS  power        5 of 5 items passed, 4012 s
    PASS  ir           2 of 2 items passed, 4381 s
    PASS  gatesim      24 of 24 items passed, 4547 s
    PASS  rtl          7 of 7 items passed, 4616 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_cell_interval_cycles=154 synth_cells=71208 power_mw=195.41
    SIGNOFF PARTIAL cell_switch (not signed off): 15 passed; not applicable: frozen

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - make power-grid
     - run 20's drop and current files
     - pass: worst drop 0.682% on VDD and 0.933% on VSS at 1.25 times the BIST power, every supply wire and via
       under 70% of its current limit; maps ``run20_vdd_drop.png``, ``run20_vss_drop.png``,
       ``run20_vdd_density.png`` and ``run20_vss_density.png``
   * - make scan-shift
     - the committed layout's final netlist
     - pass: four chains of 3,983 to 3,984 flops, every bit shifted through equal
   * - make four-state-netlist
     - the committed layout's final netlist
     - pass: no control output unknown after reset

Decks
-----

Run 19 (drc) began at 18:19 and had not ended when this record was written. Holding the GDS to the
database took about 3 hours (18:19 to 21:17). The kit's four decks then ran side by side; the counts below are
read from run 19's marker files (``drc/*.lyrdb``), since sign-off prints its verdict only at the end.

.. list-table::
   :header-rows: 1

   * - Deck
     - Time
     - Markers
   * - front end
     - 15 min
     - 0
   * - wells
     - 18 min
     - 0
   * - back end
     - 20 min
     - 1,045, all of the recommended rule Pad.fR (7 um exit length from a bond pad): 604 on Metal2, 105 on
       TopMetal2 and 84 on each of Metal3, Metal4, Metal5 and TopMetal1, all within 145 um of the die edge. Sign-off
       notes the kit's bond pad against its I/O cell under this rule and does not count it
   * - density
     - not ended
     - the deck runs on one worker thread. Activ and GatPoly took 22 min, the Metal1 window rules 34 and 19 min, and
       the first Metal2 rule had run for over 35 min at 23:09. At about 50 min a metal layer over seven metal layers
       the deck needs about 6 hours, and run 19 about 9 hours in all

The deck log counts the layers flat: 343 million Metal1 polygons, 193 million on Activ and 170 million on GatPoly,
nearly all inside the twelve SRAM macros and the pad cells. A probe with the same deck at eight threads ran at one
core all the same (Activ rules in 2.4 min against 4.4) and was stopped.

Run 21 tried sign-off's lvs again beside run 19 (version 1.6d, -j 4). Its process stayed between 3 and 13 GB through
the GDS-to-database comparison (2 h 26 min). Then, with its LVS folder still empty, it grew from 14 GB to 27 GB in
six minutes, about 1.2 GB a minute, and the memory watch ended it at 23:17 with 4 GB left on the machine, as in runs
6 and 12. The kit's LVS deck on the committed GDS ended its derivations and device
extraction by 21:01 (2 h 42 min) and was still mapping device models at 23:09, with no verdict.
