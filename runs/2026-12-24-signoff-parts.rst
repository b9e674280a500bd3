Sign-off in parts on the committed layout
=========================================

The ECO build was made again from the committed files, and the checks that no run had judged on it were run by the
sign-off command (version 1.6d) in parts, each with its own output folder, since no whole run ends on this machine
(run record Clock stage and whole sign-off run 6). The picture ``signoff_parts.png`` (north up, supply nets hidden)
shows that layout.

Build
-----

``make eco THREADS=8`` redid every stage of the routed build and the ECO stages, since the flow settings had changed,
in about 10 minutes. Sign-off's parasitics of the routed build were not redone: its DEF came out byte for byte the
same. The final DEF and netlist are byte for byte those of the build that runs 7 and 8 judged.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - 9
     - gatesim
     - pass, 24 of 24: the bench's twelve runs on the synthesized and the final netlist, from three random starts and
       from all ones
   * - 9
     - mutants
     - pass: 30 of 30 and 18 of 20 in control logic (90%); survivors 94 (``capture_sof`` never reset, uplink 2) and
       99 (``cell_partial`` stuck at 0 in ``drop_partial``, assembler 3)
   * - 9
     - rtl
     - pass, 7 of 8; the one fail is the pending row, under which nothing failed. 29 of 29 outputs, 14,698 of 14,879
       register next states, every register's clock, edge and reset, and 2,896 of 2,896 macro inputs proved equal to
       the RTL; the other 181 next states gave no difference in 64 random runs of 20,000 cycles
   * - 9
     - goals, faults
     - goals could not run without the bench in the same run (run 11); faults not applicable, none listed
   * - 10
     - routing, antenna
     - pass: 0 router violations, 0 of 91,871 signal nets open, 0 shorts, no wire above TopMetal2; 6.30 m of wire and
       750,620 vias. Antenna: no violation
   * - 11
     - bench, mutants, goals
     - pass: bench_cell_interval_cycles 154 against at most 154
   * - 12
     - drc, lvs
     - not ended: see below
   * - 13
     - drc
     - not ended: see below
   * - 14
     - drc, with the kit's main rules only (as a release of over 10,000 cells runs them)
     - no verdict at this record's commit: the comparison of the GDS with the database ended after about 2 hours 50
       minutes, and the front-end, well and back-end decks ended with 31 markers of TM2.bR (below); the density deck
       was still running
   * - 15
     - lvs
     - stopped in its comparison of the GDS with the database, to leave run 14 and the kit's LVS deck the memory

Decks
-----

Run 12 spent 2 hours 37 minutes in sign-off's comparison of the GDS with the database, in one process that peaked at
16 GB and then held 6 GB. Its LVS step then grew that process from 6 GB to 30 GB in ten minutes, with no deck or
extraction started (its lvs folder stayed empty). Run 13, a DRC run started 25 minutes before that step, was still
in its own comparison at 3.4 GB. Within the next minute the machine had 2 GB left, and the project's memory watch
ended both runs before the kernel would.

Whole run 6 was ended the same way 8 minutes into LVS, at 49 GB. LVS in this version of the command therefore needs
more than about 40 GB on this layout, whose top holds 1.1 million instances (cells and vias), 0.95 million shapes and
a fill cell of 0.66 million shapes.

Runs 14 and 15 were started together once run 12 had ended.

Run 14's deck reports, read before sign-off's verdict:

.. list-table::
   :header-rows: 1

   * - Deck
     - Markers
   * - front end (Activ, poly, contacts, latch-up and more)
     - 0, in 821 s
   * - wells
     - 0, in 922 s
   * - back end (metals and vias)
     - 1,076 in 1,096 s: 1,045 of Pad.fR, the kit's bond pad against its I/O cell, which sign-off notes and does not
       count, and 31 of TM2.bR
   * - density
     - not ended after 40 minutes

TM2.bR is a recommended rule, which sign-off runs: TopMetal2 lines must stand 5 um apart where one of them is wider
than 5 um and they run side by side for more than 50 um. The 31 markers lie between signal wires on TopMetal2 and the
wide TopMetal2 supply stripes of the core, 2.22 to 4.22 um apart over parallel runs of 52 to 1,783 um. The
technology LEF that the router reads has no such rule, so its checker and sign-off's routing check pass them. The
cure is to keep signal wires on TopMetal2 off the stripes' neighbourhood (or off TopMetal2, which carries 44.5 mm of
the 6.30 m of signal wire) and to route again, judged first at global route.

Kit LVS deck
------------

Since sign-off's LVS step cannot run here, ``make kit-lvs`` runs the kit's own KLayout LVS deck in deep mode on the
final GDS (verification scripts document, Layout against netlist by the kit's deck). A first try took the pads' port
order from their CDL view and their devices from the SPICE view, whose port orders differ, and was stopped; the
netlist now takes both from the SPICE view. On the committed layout the deck counts 1.6 billion polygons flat, and
its layer derivations took about 2.5 hours and its device extraction had begun, in about 3 GB, when this record was
committed; it had given no verdict.

