Remaining checks and decks on the committed layout
==================================================

Runs 19 and 20 judge the committed ECO build (build/flow_eco of commit 24d9c23, the layout of run 18) with the
checks that run 18 left out. Run 19 is sign-off's drc alone, and run 20 every other check that can run in a part.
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

Run 19 and the kit's LVS deck had not ended when this record was first written.
