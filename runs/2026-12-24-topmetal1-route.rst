Signal routing below TopMetal2
==============================

The kit's DRC deck in run 14 found 31 markers of TM2.bR on the earlier layout. That recommended rule asks 5 um
between a TopMetal2 wire and one wider than about 5 um. Signal wires on TopMetal2 ran 2.22 to 4.22 um from the 8 um
supply stripes, which the router's technology LEF allows, since it holds only the 2 um of TM2.b. TopMetal2 carried
44.5 mm of the 6.30 m of signal wire, so signals now route on Metal2 to TopMetal1 (``flow/settings.tcl``), and
TopMetal2 carries only the supply ring, mesh and pad straps. No other layer of the stack has a width-dependent
spacing rule in the kit's deck.

The picture ``routed_topmetal1.png`` (north up) shows the layout of run 17, which differs from the committed one by
the last shift hold stage's 8 buffers.

Global and detailed routing
---------------------------

``make eco THREADS=8`` redid every stage from the floorplan. Global routing judged the change first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signals up to TopMetal2 (runs 7 to 14)
     - Signals up to TopMetal1
   * - gcell edges short of real tracks
     - 0
     - 0
   * - tracks over the adjusted capacity
     - 2,255
     - 2,631 on 1,920 edges
   * - worst setup at global route, core_clk / link_clk (ns)
     - see run record Global routing with repair
     - +1.097 / +0.973
   * - router violations after detailed routing
     - 0
     - 0
   * - signal wire, TopMetal1 / TopMetal2
     - 44.5 mm on TopMetal2
     - 162.9 mm / 0
   * - total signal wire
     - 6.30 m
     - 6.29 m

The final DEF holds no TopMetal2 in any signal net, so the cause of run 14's markers is gone. No DRC deck has ended
on this layout yet (see Decks below).

ECO parasitics
--------------

Run 16 judged the first ECO build of this route with every check but the decks. Slack failed by small amounts:

::

    fail setup/func/slow_1p08V_125C: -0.057644 ns (at least 0), u_core.u_reset.u_link_sync.stage2$_DFF_PN0_/Q to
         u_core.gen_channel[0].u_channel.shift_word[36]$_DFFE_PN0P_/D; 6 of 33446 endpoints miss, by 0.1351 ns in all
    fail setup/bist/slow_1p08V_125C: -0.057644 ns (the same path)
    fail hold/shift/fast_1p32V_m40C: -0.089443 ns (at least 0), u_core.u_bank2.u_sram.u_access.pin_data[7]$_DFF_PN0_/Q
         to u_core.u_ring.u_node0.result[24]$_DFFE_PN0P_/SCD; 1 of 33425 endpoints miss

The setup path ends through two delay cells that the capture hold stage had put on the channel register's data input.
Each ECO session read sign-off's SPEF of the routed build alone, and the nets that an earlier ECO stage had added
(1,121 capture hold cells) are not in it, so the func stage saw them without wire. A probe on the database before the
func stage read the failing endpoint at +0.008 ns with the SPEF alone, +0.274 ns with the global route's estimate
alone, and -0.070 ns with the estimate for every net and then the SPEF over the nets it holds. The last is close to
sign-off's figure, so each ECO session now works that way (``flow/eco.tcl``). The func stage then started from
-0.189 ns and ended at +0.111 ns by resizing 11 cells.

The shift hold miss is on a net that only the scan path uses. Its buffer (``load_slew20028``, 215 fF of wire to the
ring register's scan input) was a buf_1 in the routed build, and the func stage's slew repair sized it to a buf_2
after the shift hold stage had run. A last shift hold stage now follows the func stage; on the same database it added
8 hold buffers and resized 4 cells, that buffer to a delay cell among them. The clock stage also moved to the front,
so that the hold stages see the arrivals of any leaf that it splits.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Checks
     - Result
   * - 16
     - first ECO build of this route
     - every check but lock, bench, coverage, mutants, decks, rebuilt, levels, faults and record
     - 21 pass; slack fails as above; goals could not run without the bench in the same run (as in run 11)
   * - 17
     - ECO build with the revised parasitics and the clock stage first, before the last shift hold stage
     - the same, without goals
     - 21 pass, among them rtl, gatesim, power (195.4 mW), ir (0.75%), clocks and routing; slack fails only in
       shift hold at fast, -0.089 ns on the same scan path as run 16; func and bist setup +0.066 ns
   * - 18
     - the committed layout, with the last shift hold stage
     - parasitics, slack, clocks, electrical, corners, routing, antenna, placement, equiv
     - slack passes, 63 of 63: setup +0.066 ns (func and bist at slow), hold +0.108 ns in func at fast and
       +0.015 ns in shift at fast; parasitics, electrical, corners, routing (0 violations), antenna, placement and
       equiv pass; clocks pass, 21 of 21. Verdict SIGNOFF PARTIAL, 9 passed

Run 16's other figures: power 195.4 mW, IR drop 0.75% (8.06 mV), 90,646 placed instances at 55.3% utilization,
748,535 vias, 0 router violations. Its rtl check passed 7 of 7, with 209 of 47,663 compare points resting on 20,000
random cycles.

Decks
-----

A sign-off drc run was started on the GDS of run 16's layout and ended by hand after about an hour, still in its
GDS-to-database comparison, when the ECO rebuilt that GDS. Its comparison alone took 2 h 45 min in run 14, and the
decks over 1.5 h more, so no drc run could end in this session. The kit's LVS deck (``make kit-lvs``) on the same
GDS of run 16's layout passed its derivations in 50 minutes and device extraction by 2 h 55 min, and had not
ended when this record was written.

Not run
-------

Sign-off drc and lvs, mutants, bench and coverage on the committed layout (the last three run in CI on every
commit). Run 18 left out the checks that the last shift hold stage cannot change (rtl, gatesim, power and ir were
judged on run 17's layout).

Own checks on these runs' files: make clock-tree on run 18's parasitics passes (core_clk insertion 3.227 ns, skew
0.655 ns, macros 0.979 to 1.104 ns ahead of the mean register arrival); make capture-timing on run 18's parasitics
passes (hold +0.015 ns at fast, +0.340 ns at slow); make power-grid on run 17's files passes (worst drop 0.682% on
VDD and 0.933% on VSS at 1.25 times the BIST power, every wire and via under 70% of its current limit). The scan
shift and four-state checks pass on the final netlist of run 16's layout; their chains and control logic are the
same in the committed one, since the ECO adds only buffers and resizes cells.

Excerpt of run 18:

::

    PASS  slack        63 of 63 items passed, 5570 s
    PASS  clocks       21 of 21 items passed, 6142 s
    figures: die_area_um2=1.0062e+07 core_area_um2=5.8169e+06 cell_area_um2=1.6978e+06 wire_length_um=6.2885e+06
             period_ns=8.333 setup_slack_ns=0.066118 hold_slack_ns=0.015199
    SIGNOFF PARTIAL cell_switch (not signed off): 9 passed
