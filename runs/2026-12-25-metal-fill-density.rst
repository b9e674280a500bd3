Metal fill for the density windows
==================================

The committed ECO build was rebuilt by make on a new machine (build/flow_eco of commit b0dbcd2). Its database and
DEF are those of runs 18 to 21; the layout picture ``routed_topmetal1.png`` still shows it, since fill is not drawn
there. This record covers the new density check (``make density``), the fault in the metal fill that it found, the
new fill (commit a705245), sign-off's drc on the GDS with the new fill (run 23) and the kit's DRC deck on it.

Layer density of the committed GDS
----------------------------------

``make density BUILD=build/flow_eco THREADS=8`` judged the committed GDS in 53 min at up to 6.2 GB. Every global rule
passed, and so did the Activ windows, but the 800 um windows of Metal1 to Metal5 did not:

.. list-table::
   :header-rows: 1

   * - Rule
     - Worst window
   * - M1Fil.h (at least 25%)
     - 23.24% at (2000, 2000) um, the only failing Metal1 window
   * - M2Fil.h
     - 15.52% at (1600, 1600) um; 14 of the 49 windows fail
   * - M3Fil.h
     - 16.79% at (800, 1600) um
   * - M4Fil.h
     - 20.23%
   * - M5Fil.h
     - 19.43%

The check found 44 failing windows on the five layers, each of them over part of the logic area between the SRAM banks. A map of Metal2 in 100 um
tiles showed why: drawn Metal2 covers 11 to 15% of the logic area, and the fill added almost nothing there (0 to 5%),
while it brought the edges and the macro rows to 40 to 50%. The fill kept 1.0 um from drawn metal and placed only
2 x 5 um shapes across the routing direction, which do not fit between the routed wires. The layout tool's own log
had warned of windows under its 40% aim, naming only the first.

New fill
--------

The kit's fill rules ask for 0.42 um from fill to metal (MFil.c) and between fill shapes, 1 um of width at least
and 5 um at most. Trial fills on the committed database, each judged on Metal2 and Metal3 with ``--only``:

.. list-table::
   :header-rows: 1

   * - Fill of Metal1 to Metal5
     - Metal2 worst window
     - Metal3 worst window
   * - committed: 1.0 um off, 2 x 5 um across the tracks
     - 15.52%
     - 16.79%
   * - 0.6 um off, then 1 x 1 um shapes
     - 23.61%
     - 24.67%
   * - 0.6 um off, then 1 x 2 um shapes
     - 22.75%
     - 22.72%
   * - 0.45 um off, 2 x 5 um along the tracks, then 1 x 2 um (kept)
     - 28.89%
     - 31.90%
   * - 0.45 um off, 2 x 5 um across the tracks, then 1 x 2 um
     - 27.12%
     - 26.27%

On the rebuilt GDS (``make eco``, only the GDS stage changed) ``make density`` passed all 30 rules in 55 min:

::

    density: AFil.g    Activ      global       min  35.0 %  is     35.71 %  pass
    density: GFil.g    GatPoly    global       min  15.0 %  is     15.42 %  pass
    density: M1Fil.h   Metal1     49 windows   min  25.0 %  worst  39.87 %  pass
    density: M2Fil.h   Metal2     49 windows   min  25.0 %  worst  28.89 %  pass
    density: M3Fil.h   Metal3     49 windows   min  25.0 %  worst  31.90 %  pass
    density: M4Fil.h   Metal4     49 windows   min  25.0 %  worst  36.84 %  pass
    density: M5Fil.h   Metal5     49 windows   min  25.0 %  worst  30.58 %  pass
    density: TM2.c     TopMetal2  global       min  25.0 %  is     34.24 %  pass
    density PASS: 30 rules on cell_switch

The global Activ and GatPoly figures pass by 0.71 and 0.42 points, which the new metal fill does not change. The
kit's DRC deck with only its Metal1, Metal(n) and Metal(n) filler tables (``run_drc.py --table=metal1
--table=metaln --table=metalnfiller --no_density --disable_extra_rules --mp=2``) left no marker on the new GDS in
12 min. Sign-off reads its parasitics from the DEF, so the fill changes no timing figure of sign-off; the added
coupling of floating fill to the signal wires is not extracted by any run here.

Sign-off drc
------------

Run 22 (sign-off drc alone, -j 4) started at 00:43 on the GDS with the old fill and was ended by hand at 02:25, in
its GDS-to-database comparison, when the fill changed. Run 23 started at 02:25 on the new GDS.

Run 23 was ended by the memory watch at 03:45, 1 h 20 min into its comparison, when the kit deck run below
started beside it and the machine fell to 1 GB free. Sign-off's drc has therefore not judged the new GDS.

The kit's DRC deck then ran on the new GDS directly (``run_drc.py --no_density --disable_extra_rules --mp=4``,
1 h 34 min), with its front-end, back-end, forbidden-layer, angle and off-grid tables:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - Pad.fR (M2 to TopMetal2)
     - 1,045
     - at the bond pads, as in run 19; sign-off notes these at the kit's pads and does not count them
   * - metal1_pin_Offgrid
     - 17,804
     - 16,384 inside the twelve SRAM macros, whose own layouts hold 256 (512x64) and 128 (512x32) Metal1 pin shapes
       off the 5 nm grid; 396 in the output pad cells, whose layout holds 3 such shapes; 1,024 elsewhere, not
       located before this record was written
   * - every other rule
     - 0
     -

Run 19's front-end deck, with sign-off's own settings, had left no marker, so sign-off may not run the off-grid
table; that is not known here.

A kit LVS trial with the macros and pads left out
-------------------------------------------------

The kit's LVS deck purges every circuit without devices from the extracted netlist, so a macro cut down to its pins
disappears from the layout side while the netlist keeps it; a trial of that on a test top cell with one SRAM gave no
usable comparison. A second trial emptied the SRAM and pad cells in a copy of the GDS and purged them from both
netlists. It finished its derivations in 24 min, against about 50 min for the whole GDS, and then stayed in the
deck's ESD extraction from 01:20 until it was ended at 05:30, with no verdict. Neither trial is part of the
repository.
