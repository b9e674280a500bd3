Cell switch implementation
==========================

The chip is synthesized flat from the RTL, with the pad ring and the twelve SRAM macros instantiated in it, and laid
out by one script per stage in ``flow/``. Each stage reads the database of the stage before it and writes its own, and
make redoes a stage only when the content of one of its inputs changes. The tools and their versions are listed in
``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result in ``build/flow/``
   * - Synthesis
     - ``tools/synth.tcl``
     - ``synth.v``, cell counts
   * - Floorplan and pad ring
     - ``flow/floorplan.tcl``, ``flow/pads.tcl``
     - ``floorplan.odb``
   * - Macro placement
     - ``flow/macros.tcl``
     - ``macros.odb``
   * - Scan flops
     - ``flow/scan_replace.tcl``
     - ``scan_replace.odb``
   * - Power grid
     - ``flow/pdn.tcl``, ``flow/pad_straps.tcl``
     - ``pdn.odb``
   * - Global placement
     - ``flow/global_place.tcl``, ``flow/port_registers.tcl``
     - ``global_place.odb``
   * - Scan stitching
     - ``flow/scan_stitch.tcl``, ``flow/netlist.tcl``
     - ``scan_stitch.odb``, ``scan_chains.txt``, ``scan_stitch.v``
   * - Repair and detailed placement
     - ``flow/detail_place.tcl``
     - ``detail_place.odb``, ``placed.def``, ``detail_place_timing.txt``
   * - Clock trees and repair
     - ``flow/cts.tcl``
     - ``cts.odb``, ``cts_clocks.txt``, ``cts_timing.txt``
   * - Chain hold in shift
     - ``flow/scan_hold.tcl``
     - ``scan_hold.odb``, ``scan_hold_timing.txt``
   * - Timing by mode and corner
     - ``flow/timing.tcl``
     - ``scan_hold_<mode>_<corner>_timing.txt``, ``scan_hold_clocks.txt``
   * - Picture
     - ``flow/picture.tcl``
     - ``placed.png``

Settings are in ``flow/settings.tcl``, grouped by stage. The make targets are these.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make synth``
     - synthesis (``NUM_BEAMS=N`` sets the parameter)
   * - ``make floorplan``
     - through the floorplan and pad ring
   * - ``make place``
     - through detailed placement, and writes ``placed.def``
   * - ``make cts``
     - through the clock trees, the repair after them and the chains' hold in shift, then the timing of func and
       shift at slow and fast
   * - ``make picture``
     - the picture of the placed DEF
   * - ``make ci-flow``
     - through scan stitching, then the checks of every mode's constraints and supplies and the floorplan and scan
       check
   * - ``make scan-shift-flow``
     - the scan shift simulation through the stitched chains of the flow
   * - ``make check-floorplan``
     - the floorplan and scan check on the placed database (``CHECK_STAGE=scan_hold`` for the last one)
   * - ``make test-floorplan-check``
     - the floorplan check on planted faults, which must find each of them
   * - ``make equivalence``
     - equivalence of the stitched netlist with the RTL
   * - ``make early``
     - the sign-off early run on ``placed.def``

Floorplan
---------

Die and core
~~~~~~~~~~~~

The core is square and sized for 52% utilization, counted as standard cells and macros over the core area. The
floorplan script takes the area from the synthesized netlist and counts every flop at the area of its scan twin,
because the flops are swapped after the floorplan. The core side is

    side = sqrt((cell area + macro area) / 0.52)

rounded up to whole rows (3.78 um) and sites (0.48 um). Around the core lies a band of 60 um for the core ring, then
the pads (180 um), the bond pads (70 um) and the seal ring offset (70 um), so the die side is the core side plus
2 x 380 um. The die is square as well.

With the present RTL (NUM_BEAMS 12), synthesis gives 1.425 mm2 of standard cells (counted with the scan twins) and
the macros take 1.520 mm2, so

    side = sqrt(2.945 mm2 / 0.52) = 2,379.8 um

which rounds to a core of 2,381.76 x 2,381.40 um (630 rows) and a die of 3,142 um. That is larger than the 2.9 mm
of the plan, because the plan assumed about 1.0 mm2 of standard cells.

Pad ring
~~~~~~~~

The pads stand in the order of the pad table of the plan, found by the names of their wrappers (``u_pad_<port>``,
``u_pad_<port>_<bit>``). Within a bus the bits run from bit 3 down to bit 0 in the direction in which the side is
listed: west to east on the north and south sides, north to south on the east side and south to north on the west
side. So ``u_pad_ul0_data_3`` is the southernmost of the ul0 data pads, and ``u_pad_dl0_data_3`` the northernmost of
the dl0 data pads.

The busiest side is the north one, with 25 pads of 80 um. Between its two corners (180 um each) and the bond pad and
seal ring bands (140 um at each end), it needs 25 x 80 + 2 x 180 + 2 x 140 = 2,640 um of die, which the die from the
utilization exceeds. The pads are spread evenly along each side, and the gaps are closed with the kit's I/O fillers,
which also keep two supply pads from abutting.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Pitch
   * - North
     - 25
     - 101 um
   * - East
     - 20
     - 125 um
   * - South
     - 19
     - 131 um
   * - West
     - 20
     - 125 um

Macros
~~~~~~

The macros are found by master and by the instance name that their path holds (``u_bank0`` to ``u_bank7``,
``u_conn_table``, ``u_desc0``, ``u_desc1``, ``u_refcount``). Their places are derived from the core box.

The eight banks form two columns of four, 2 x 784.48 + 40 = 1,609 um wide, centred in x. The array starts 60 um above
the south core edge, which leaves a band of rows for the ul2 and ul3 receivers beside their pads. Row r holds bank 2r
in the west column and bank 2r+1 in the east one. The rows face each other in pairs: rows 0 and 2 are mirrored (MX),
so their pins, which lie on the bottom edge of the master, face up, and rows 1 and 3 are R0 with their pins facing
down. A channel of 110 um between the rows of a pair holds each bank's address, write and capture registers and the
leaves of the crossbars, and the backs of rows 1 and 2 stand 40 um apart. The array is then
60 + 4 x 191.34 + 2 x 110 + 40 = 1,085 um tall.

The four control macros stand in one row flush with the north core edge, R0 so that their pins face south into the
middle band, 40 um apart, with u_conn_table at the west end nearest the uplinks. The row is 4 x 416.64 + 3 x 40 =
1,787 um wide and centred in x. Positions are rounded up to the site grid, so that no gap shrinks below its setting.

Port registers
~~~~~~~~~~~~~~

Every register that meets a signal pad directly (the uplink capture registers, ulN_ready, the downlink output
registers with the scan output mux and the forwarded clock inverter, the dlN_hold synchronizer's first stage and
ring_out) is held to a region 37.8 um deep and one pad wide at the core edge in front of its pad. A region that would
meet a macro's halo moves inwards past it, so the north registers sit just below the control macros. An output pad
into 10 pF takes about 5 ns at the slow corner, and ulN_ready must reach its pad within 8.0 ns of link_clk, so its
register has to stand beside the pad to leave the 2.2 ns of link_clk insertion that the plan allows. Without the
regions, ul3_ready had only 0.64 ns of slack at ideal clocks after placement; with them the worst ulN_ready has
2.82 ns.

Keep-outs
~~~~~~~~~

Every macro has a halo of 20 um, in which the rows are cut and a hard placement blockage keeps global placement out.
Soft blockages of 40 um cover both mouths of each bank channel, so that the placer does not fill the openings through
which the channel's wires leave.

Routing layers
~~~~~~~~~~~~~~

The layer stack in use is Metal1 to TopMetal2. Signals route on Metal2 to TopMetal1; Metal1 holds the cell pins and the
rails, and TopMetal2 carries only the supply ring, mesh and pad straps. The kit's recommended rule TM2.bR asks 5 um
between a TopMetal2 wire and one wider than about 5 um, which the router's technology LEF does not hold; with signals on
TopMetal2 the DRC deck found 31 such markers beside the 8 um mesh stripes. The tracks follow the cells' grid (0.48 um in x, 0.42 um in y on Metal1 to Metal5).

Power grid
----------

A core ring of TopMetal1 and TopMetal2 runs in the band around the core, 6 um inside the pads, with VDD outside and
VSS inside, and is joined to the five VDD and five VSS pads. The technology LEF makes TopMetal1 vertical (0.021 ohm a
square) and TopMetal2 horizontal (0.0145 ohm a square), so the north-south current from the south pads into the bank
array runs on TopMetal1, the wider mesh layer. Metal1 follows the rows. Over every macro, Metal5 straps run
horizontally across its Metal4 VDD!, VDDARRAY! and VSS! pins and join the TopMetal1 mesh above; VDDARRAY! is on VDD.

The pads' core supply pins stop 2 um short of the pad edge that faces the core, so the grid generator does not join
them to the ring itself, and ``flow/pad_straps.tcl`` draws one strap from each supply pad. A VDD pad reaches the outer
ring on TopMetal2 from its TopMetal2 vdd pin. A VSS pad leaves its TopMetal1 vss pin, which lies nearest the core; on
the north and south sides the strap crosses the VDD ring (TopMetal2 there) and lands on the VSS ring with a via array,
and on the east and west sides, where the ring is TopMetal1, it climbs to TopMetal2 on the pin and crosses there. Each
strap takes the widest part of the pad's width that no mesh stripe of the other net crosses.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch (each net)
   * - TopMetal1, TopMetal2
     - core ring, each net
     - 15 um, 6 um apart
     -
   * - TopMetal1
     - vertical mesh
     - 10 um
     - 100 um
   * - TopMetal2
     - horizontal mesh
     - 8 um
     - 100 um
   * - Metal5
     - straps over the macros
     - 4 um
     - 30 um
   * - Metal1
     - rails
     - 0.44 um
     - rows

The grid is sized for 1.25 times the power virus. With about 250 mW at 1.08 V (an estimate until sign-off measures the
virus), 1.25 times that draws about 290 mA. Spread over the core, a mesh whose strips have a sheet resistance R fed
from its edges drops about 0.074 x I x R in the middle. The mesh's effective resistance is 0.021 x 100 / 10 = 0.21 ohm
a square north-south and 0.0145 x 100 / 8 = 0.18 ohm a square east-west, so the drop is about
0.074 x 0.29 A x 0.2 ohm = 4.3 mV, 0.4% of 1.08 V, against the 2% limit. The rest of the limit is left for the ring,
which five pads feed unevenly, and for the bank array, where the current is densest. A Metal1 rail between two
TopMetal1 stripes of its net adds under 0.1 mV.

Current density is held to 70% of the technology LEF's limits. A ring side carries at most about two pads' share,
2 x 290 / 5 = 116 mA, which needs 116 / (0.7 x 15 mA/um) = 11 um of TopMetal1; the ring is 15 um wide. A mesh stripe
carries its 100 um column, about 13 mA, against 105 mA allowed at 10 um. A bank draws about 10 mA at 1.25 times the
virus over six Metal5 straps of each net, under 2 mA a strap against 5.6 mA allowed at 4 um.

Scan
----

After the floorplan and before the grid (the kit's scan insertion crashes once the grid is built), every flop is
swapped for its scan twin (sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1, and likewise for the other sizes and for the
flops with both outputs). Until the chains are stitched, each twin's scan input holds its own output, so that the
shift path is defined.

The chains are stitched after global placement, in ``flow/scan_stitch.tcl``. The core is cut into strips 30 um high,
which are walked from south to north, alternately eastwards and westwards, and the flops are taken in the order in
which the walk meets them. A strip of about that height balances the wire along the strips against the zigzag inside
them: 15 um strips gave 396 mm of hops between flops, 30 um 350 mm and 60 um 404 mm. The walk is cut into four
segments whose lengths differ by one flop at most, and each chain takes the segment and direction that keep its
hops from the ulN_data[0] pad and to the scan output mux of channel N shortest (11 mm for all four chains together).

Each synchronizer's first stage is kept next to the second stage that it feeds, and the two move as one. No chain
can then end on a first stage, and a first stage still feeds nothing but its second stage. A segment boundary that
would split such a pair takes the next single flop in its place.

Each chain starts on the capture register of its ulN_data[0] pad, a link_clk flop, which trades places with the
chain's first single flop, so that the hop from the pad is timed under the pad's own port budget rather than bounded
between clocks. Chain N enters on the net behind the ulN_data[0] pad and leaves through the scan input of channel N's scan output
mux, which the RTL ties low. It reaches that input through a delay cell (sg13g2_dlygate4sd3_1), because the shift
outputs must hold 2.0 ns after the scan clock and a pad into 10 pF takes only about 1.3 ns at the fast corner; the
mux's scan input serves the shift alone. A scan hop that starts on a net with a pad on it, directly or through the
scan output mux, leaves through a buffer beside its driver. Without these 33 buffers the hops loaded the downlink
output registers with up to 0.18 pF, and dl1_clk and dl2_clk missed by 0.1 ns at placement.

The scan enable buffers that global placement had hung on the scan_en net (2,934 cells in up to 38 levels, about a
third of them inverters) are replaced by a tree built in the walk's order. Each buffer drives eight consecutive
loads, the library's fanout limit, and stands on the load nearest their middle. The test enables of the 688 clock
gates follow the flops, in bands of the strip height from the south and west to east in each band, so that every
gate is open in shift. The tree has 2,376 buffers in four levels (sg13g2_buf_1 at the loads, then buf_2, buf_4 and
buf_8) for 15,933 flops and the gates. The electrical repair before detailed
placement sizes it further. The stage writes the chain file for the scan shift check (``scan_chains.txt``) and its
netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Flops
   * - chain0
     - ul0_data[0]
     - dl0_data[0]
     - 3,983
   * - chain1
     - ul1_data[0]
     - dl1_data[0]
     - 3,983
   * - chain2
     - ul2_data[0]
     - dl2_data[0]
     - 3,982
   * - chain3
     - ul3_data[0]
     - dl3_data[0]
     - 3,983

The floorplan check traces every chain through buffers from its pad to its mux, and fails on a chain that breaks,
branches, passes a flop twice, inverts or ends on a first synchronizer stage, on chains that miss a scan flop or
differ by more than one flop, and on a scan enable that does not reach every scan flop from the scan_en pad without
inversion. A database with one scan input cut and one enable taken off failed four of these items.

Placement
---------

Global placement is timing driven, with the ports timed against the clock latency still to come (virtual clock tree),
at a target density of 0.62. Detailed placement follows an electrical repair (slew, capacitance and fanout). Timing
at this stage uses the slow corner, ideal clocks and wire estimates from placement.

From global placement on, the cells and nets between the downlink output registers and their pads are held as they
are (dont touch): the scan output muxes, the forwarded clock inverters, the nets into their A0 inputs and the nets
into the downlink pads. Repair otherwise downsized a scan output mux and hung inverter pairs in front of its pad,
which cost that downlink 0.5 ns. The other outputs keep their repair, because ring_out needs hold delay at the fast
corner.

Forwarded clocks before the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each dlN_clk is link_clk inverted by the channel's u_clock_inverter and sent out through its own IOPadOut30mA. With
ideal clocks a clock generated on the dlN_clk port would reach it with no delay at all, while its data takes the
4.3 ns of an output pad into 10 pF, and every downlink output showed a miss of about 3.7 ns. Until the tree is built
(``::clock_tree_built`` unset), the constraints therefore start each forwarded clock at its inverter's input as a leaf
of the ideal link tree. There it has no latency and no slew, just as the output registers have at their clock pins,
and from there it is propagated through the placed inverter and pad. The clock seen at the port is then the real
one, shifted by the ideal tree that it shares with its data, so the downlink budgets (3.5 ns setup, 1.0 ns hold
into 10 pF) are judged as they stand. Once the tree is built, the same constraints generate dlN_clk on the port from
link_clk, and the whole source path is propagated, as sign-off times it.

At the slow corner the forwarded clock reaches its port about 4.0 ns after its leaf (early) and 4.4 ns (late),
against 0.3 ns of clock to output and 4.3 to 4.6 ns of pad on the data. The tightest output is dlN_data[0], which
also passes the scan output mux.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - core_clk
     - 0.593
     - -0.632 (690 endpoints)
   * - link_clk
     - 2.359
     - 0.480
   * - ring_clk
     - 6.293
     - 0.485
   * - dl0_clk to dl3_clk
     - 0.060 to 0.155
     - 3.617 to 3.710
   * - recovery and removal
     - 1.177
     - 1.015

No setup endpoint fails. The core_clk hold misses are the macro inputs (A_DIN, A_ADDR and the BIST pins), whose
hold of about 1 ns only the early macro clock of the tree stage covers; nothing is repaired for them here.

Clock trees
-----------

``flow/cts.tcl`` reads the slow and the fast corner in one session, and the constraints as for a built tree from the
start, so that no forwarded clock of the placement stages stays on an inverter's input. The trees are built at a
leaf fanout of 8, the library's limit, with a skew bound of 0.5 ns, which leaves part of the 0.7 ns target for
routing.

The tree builder follows core_clk from its pad at the northeast corner through both test-mode clock muxes, and
balances the link and ring registers with the core registers. That padded the link tree to 2.25 to 2.43 ns in
trial runs. The link and ring trees are therefore built again on their own from their muxes' outputs (409 and 131
buffers), which gives 1.85 to 2.14 ns at the link registers. The forwarded clocks' inverters hang on link leaves,
at the arrival of the output registers beside them.

In shift, core_clk reaches the link and ring registers through each mux's test input and the tree below it. Those
registers drive the output pads, whose shift budget asks for 2.0 ns of hold after the mean clock arrival while a pad
into 10 pF takes only about 1.3 ns at the fast corner. Each mux's test input is therefore hung on the tap of the
core tree that clocks its registers 1.3 ns (at slow) after the mean core register arrival. A tap is a net of the
core tree with room for one more load.

The storage of the channel FIFOs and of the cell assemblers' buffers is written through 688 clock gates
(sg13g2_slgcp_1 behind clock_gate), one for each byte, with the test enable on scan_en. A gate for eight flops
drives them as a leaf of the tree, so the gated flops lie no deeper than the rest. Gates over whole words of 32 or
65 bits needed one or two levels of buffers below them, and the tree builder then deepened every branch to match.
At the tree stage core_clk insertion was 3.21 ns without gates, 3.46 ns with a gate for each word and 3.41 ns with
one for each 40 bits, against 3.15 ns with one for each byte. The uplink FIFOs have no gates, because gates in the
link tree took its insertion from 2.06 to 2.42 ns, over the 2.2 ns that the ready outputs allow.

The macros' input hold (A_DIN 1.04 ns, A_ADDR 0.91 ns at slow) exceeds a flop's clock to output, so the 24 macro
clock pins (A_CLK and A_BIST_CLK of the twelve macros) are taken off the core net before the register tree is built.
They get a tree of their own (18 buffers, 0.5 ns from its root) from a root buffer hung on an earlier tap. The first
tap is the one whose arrival, plus an estimate of 1.0 ns for the macro tree, comes nearest 1.0 ns before the mean
register arrival, and the root then moves by the lead that the built tree shows, up to three times. The taps are
discrete, and in the runs so far the lead ended between 0.92 and 1.05 ns.

After the trees the constraints are read again with ``::clock_tree_built`` set, so that the port budgets count from
the trees' mean arrivals. Setup is repaired at slow and hold at fast, with a hold margin of 0.1 ns for the SRAM
inputs (259 hold buffers), and detailed placement follows.

The chain hops between domains are out of the hold check in the mission modes. In shift they are timed, and with
the link and ring registers clocked after the core registers, a hop from a core register into a link or ring
register misses hold. ``flow/scan_hold.tcl`` repairs them with the shift constraints (2,491 delay cells at 851 scan
inputs). It keeps the output ports out of that repair, because a delay in front of an output pad would cost the
downlinks their functional setup. Timing is then reported by ``flow/timing.tcl`` for each mode and corner in a
session of its own, because with both corners loaded a generated clock's latency mixes them.

.. list-table::
   :header-rows: 1

   * - Clock (slow corner)
     - Registers
     - Insertion (ns)
     - Skew (ns)
     - Mean (ns)
     - Target
   * - core_clk
     - 13,382
     - 3.147
     - 0.482
     - 2.887
     - insertion 3.5, skew 0.7
   * - link_clk
     - 1,730
     - 2.194
     - 0.302
     - 2.036
     - insertion 2.2
   * - ring_clk
     - 821
     - 1.845
     - 0.240
     - 1.726
     -

Insertion is the latest late arrival at a register from the clock's pad, and skew the latest late less the earliest
early arrival, so both include the 5% derates. The link port registers of all eight port groups stand within
0.027 ns of the link mean. The twelve macros are clocked at 1.98 to 2.01 ns, 0.88 to 0.91 ns ahead of the mean core
register arrival.

.. list-table::
   :header-rows: 1

   * - Group
     - func setup at slow (ns)
     - func hold at fast (ns)
     - shift setup at slow (ns)
     - shift hold at fast (ns)
   * - core_clk
     - 1.075
     - 0.100
     - 8.677
     - 0.100
   * - link_clk
     - 0.601
     - 0.116
     -
     -
   * - ring_clk
     - 4.475
     - 0.168
     -
     -
   * - dl0_clk to dl3_clk
     - 0.535 to 0.651
     - 3.137 to 3.285
     -
     -
   * - recovery and removal
     - 1.471
     - 0.347
     - 9.704
     - 0.933

No endpoint fails in either mode at either corner, so every TNS is 0. The shift rows hold every register, since all
run on core_clk there. The downlinks gain about 0.5 ns of setup over placement because the link tree's falling edge,
which becomes the forwarded clock's rising edge, reaches the inverters about 0.6 ns later than its rising edge.

Routing and the final database
------------------------------

Global routing (``flow/global_route.tcl``) uses Metal2 to TopMetal1 on the floorplan's tracks, with capacity cut by
0.65 on Metal2, 0.5 on Metal3 and 0.15 above, so that Metal2 and Metal3 keep room for pin access. Slew, load and
setup are repaired on the routes' parasitics and the changed nets routed again. The bank array needs room for the
wires from the crossbars above it to the lower pair of rows, since the SRAMs block Metal1 to Metal4: the gap between
the bank columns is 60 um and each bank channel 130 um. With these, no gcell edge is short of real tracks, and
1,664 tracks on 853 edges exceed the adjusted capacity, most of them over the upper bank pair and its channel and
heaviest at the channel's east end. The count moves by several hundred tracks with small changes of placement (1,249
to 2,255 over the builds before the clock gates).

Detailed routing (``flow/detail_route.tcl``) routes on the global route's guides and cures antennas with jumpers and
diodes. On the full design it takes under two minutes on 8 threads and leaves no violation and no antenna fault. The
wire comes to 6.0 m with 679,000 vias (sign-off run 24). The pad straps' TopVia2 arrays leave out the parts near
the grid generator's own cuts on the ring, which otherwise gave 294 cut shorts and cut spacing faults.

The last violations are repaired as an ECO on the routed database by ``tools/route_repair.tcl``, one mode a session:
first the chains' hold in shift at both corners, then setup and the slew and load limits in func at the slow corner,
each on extracted parasitics with the changed nets routed again and bad rounds taken back. Func is repaired at the
slow corner alone, because with both corners in one session the forwarded clocks' latency mixes them.

What sign-off still finds after that is repaired in an ECO build of its own (``make eco``, ``flow/eco.tcl``). It
starts from the routed build's final database and reads sign-off's parasitics of that layout, since the layout tool's
own extraction differs on the pad nets (see below). Nets that an earlier ECO stage added are not in that extraction,
so they keep the global route's estimate while every other net takes the SPEF. Read alone, the SPEF left the new
nets without wire, and func setup looked 0.08 ns better than sign-off found it. A clock stage at the typical corner
runs first. It moves the far sinks of any leaf of the tree that sees more than 140 ps of clock slew to a new leaf
buffer placed amid them. The new buffer copies the nearest leaf buffer whose input net has room under the kit's
fanout limit of 8 and hangs on that net, so its sinks keep a leaf's insertion delay. Sign-off holds clock pins to
150 ps at typical, and one leaf of the core tree reached three read data registers of bank 6 from about 250 um away
(167 ps in sign-off run 5). A buffer in series in front of them fixed the slew but added about 0.19 ns to their
insertion, which broke the 0.7 ns skew bound (0.796 ns on sign-off run 6's parasitics). The hold stages follow, since
a split leaf moves the arrival at its sinks. Hold in shift is repaired at the fast corner, then hold in scan capture
at the fast and then the slow corner, then slew, load and setup in func at the slow corner, since a hold buffer in
front of a macro input can break its slew limit there. In the func stage every macro input whose driver stands more
than 150 um from it across the rows, so that its wire runs over a macro, also gets an sg13g2_buf_4 in the channel
that it faces, just outside the halo. On the present layout 102 bank inputs are reached that way (129 on the one before), most of them of the upper bank pair
from the logic north of it, and one of them ended 0.13 ns over its slew limit in sign-off run 27 when the slew repair
had left its last buffer beyond the macro. Hold in shift is repaired once more at the end, since the func stage's slew
repair can size up a driver on a scan path (one such buffer broke shift hold by 0.089 ns at fast in sign-off run 16). The capture repair puts about 1,100 buffers and delay cells on
the 256 channel FIFO reads (see Constraints) and leaves nothing for the slow corner to do. The changed nets are routed
again each time. The ECO build then goes through the final stage and the GDS like
the routed build, and it is the layout that sign-off judges. The ECO build repeats exactly on 8 threads: the
databases, DEF and netlist of two builds from the same inputs are identical. The final stage
(``flow/final.tcl``) places plain fill cells (no decap cells, which break M1.b), checks placement and antennas, and
writes the final database, DEF, netlist without fill and the parasitics. The GDS (``make gds``) joins the cell, pad,
bond pad and SRAM layouts, the kit's seal ring for the die, metal fill to the rules in ``tools/fill.json``, and an
Activ and GatPoly fill of the free die area outside the cells (``scripts/device_fill.py``, about 40,000 tiles).

The layout tool's extraction counts the metal of each input pad's outside pin into the port net (about 1.5 pF), which
sign-off's extraction leaves out. Its timing of the final database therefore puts about 1.5 ns more on every input
pad, clock pads included, than sign-off does, and the repair's own figures for the pad paths are pessimistic.

Constraints
-----------

The constraints are written by mode: ``constraints/func.sdc`` and ``constraints/bist.sdc`` for the mission modes,
``constraints/shift.sdc`` for scan shift, ``constraints/capture.sdc`` for scan capture, and ``constraints/common.tcl`` for what every mode shares (board drive and
load, derates, uncertainty). They name ports and leaf pins only, because sign-off reads the layout flat.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Constraint
   * - ulN_data, ulN_valid, ulN_sof
     - func, bist
     - input delay 1.0 (min) to 4.5 ns (max) after link_clk
   * - ulN_ready
     - func, bist
     - output delay 2.0 (max) and -1.0 ns (min) against link_clk, so at most 8.0 ns from clock to pad
   * - dlN_data, dlN_valid, dlN_sof
     - func, bist
     - output delay 3.5 (max) and -1.0 ns (min) against dlN_clk, the generated clock on the dlN_clk port (before
       the tree, from the inverter's input; see Placement)
   * - ring_in
     - func, bist
     - input delay 2.0 to 12.0 ns after ring_clk
   * - ring_out
     - func, bist
     - output delay 28.0 (max) and -2.0 ns (min), so 12 ns from clock to pad at 40 ns
   * - resets, dlN_hold
     - func, bist
     - input delay 0 and a bound from the pad (see below)
   * - every port
     - shift
     - inputs 2.0 to 20.0 ns after core_clk, outputs 20.0 ns (max) and -2.0 ns (min)
   * - dlN_clk
     - shift
     - generated from core_clk, inverted, since the link tree carries the scan clock; no output delay

Port budgets hold at the pins, as the limits state for every port: each delay counts from its clock's edge at the
clock's own pad, so the tree's insertion counts against the chip. Once the tree is built every clock is propagated.
Every pad is driven by sg13g2_buf_4 and loaded with 10 pF. Derates are 5% early and late on cells
and nets, and the uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock.

test_mode and scan_en are held by case analysis: both at 0 in func and bist, both at 1 in shift, and test_mode at 1
with scan_en at 0 in capture. In shift and capture, every clock mux selects core_clk, so the one clock is core_clk at
40 ns.

Crossings
~~~~~~~~~

The three input clocks are asynchronous. Every functional path between them ends in the first stage of a sync_cell,
leaves the storage of a cdc_fifo through the read multiplexer, or is a held field of a ring handshake. Each gets
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, and no clock groups or blanket false paths are
used.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Clocks
     - Constrained at
   * - sync_cell first stage (``*.stage1``)
     - link and core both ways, ring and core both ways
     - the first stage's D pin, from the other clock
   * - cdc_fifo storage (``*.u_fifo.storage``)
     - link to core (uplinks), core to link (channels)
     - the storage registers of the writing clock, to the reading clock
   * - ring_node held fields (``*.held_*``)
     - ring to core
     - the held registers, to core_clk
   * - ring_node reply (``*.reply_*``)
     - core to ring
     - the reply registers, to ring_clk
   * - scan hop between domains (``*/SCD``)
     - every pair, both ways
     - the scan inputs of each clock's registers, from the two other clocks

The bound is 8.333 ns, the shorter period of each pair. A Gray pointer then changes at most one bit per source cycle
at the first stage. A FIFO word or a held field is written at least one cycle before the pointer or toggle that
announces it, and it is read two destination cycles after that pointer or toggle arrives, so it has settled. No
functional crossing joins link_clk and ring_clk. The same registers are selected by their clock (``all_registers
-clock``), so that a synchronizer fed from its own domain, such as the ring's delayed reset, keeps its ordinary timing.
The selection also counts the link and ring registers for core_clk, which reaches them through the clock muxes in
test mode only, so they are left out of core_clk's set. Without that, the bound and cut from ring_clk to core_clk's
first stages would also cover the ring's delayed reset (``u_ring_running``, ring_clk to ring_clk), and those from
core_clk's FIFO storage to link_clk would cover the scan hops between the uplink FIFOs' storage registers (link_clk
to link_clk). No exception covers a path inside one clock.

The scan chains join the domains wherever two neighbours in a chain belong to different clocks. scan_en is held low
in the mission modes, so no flop captures its scan input there, but the library checks the scan input whatever the
enable. Those hops are bounded by 8.333 ns like the crossings above, rather than cut, because sign-off requires a
bound on every path between asynchronous clocks. Hops within one clock keep their ordinary timing, and the hold repair
after the tree covers them, which serves the shift mode too.

The asynchronous inputs get an input delay of 0 on the clock of the domain that they enter and a bound from the pad:
8.333 ns for core_rst_n, 10 ns for link_rst_n and the four dlN_hold inputs, 40 ns for ring_rst_n. Each must reach
its synchronizer within one period of the capturing clock, so dlN_hold stops the channel within three link cycles
of the pad and every reset assertion is seen by the next edge of its own clock. test_mode and scan_en are held by
case analysis in every mode, so they carry no paths and need no bound.

In shift every flop takes its scan input, so a path into a data pin is never captured. The channel FIFO reads,
from the core registers that write the storage to the link registers that read it, lag by about 1.3 ns there and were
all 177 of the shift hold misses after detailed routing. They are kept out of the hold check in shift, as they are in
operation (``set_false_path -hold`` to ``*.u_channel.shift_word*/D``). The flow's constraint check proves the
exception for each of its 256 data pins by showing that the flop's scan enable is held at 1 in that mode, and it fails
on a copy of the shift constraints with scan_en held low (``make test-constraint-check``).

In capture every flop takes its data input, so the paths between the core, link and ring trees are timed as paths of
one clock, with no crossing exception. The channel FIFO reads are then real hold paths: on the routed layout before
the capture repair, all 256 of them missed hold, by up to 0.728 ns at slow and 0.404 ns at fast, and nothing else
failed. The ECO build repairs them (see Routing and the final database), and ``make capture-timing`` times the mode
on sign-off's parasitics at both corners. Sign-off itself does not time capture: a capture mode in the sign-off
configuration fails its early run, because the locked limits give no clock period, uncertainty, port budget, drive
or load for that mode.

What was run
------------

All figures here come from the present RTL at 12 beams, with every stage run by make from a clean build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
   * - Synthesis
     - 17 s
   * - Floorplan and pad ring
     - 3 s
   * - Macros
     - 4 s
   * - Scan flops
     - under 1 s
   * - Power grid and pad straps
     - 5 s
   * - Global placement
     - 22 to 29 s
   * - Scan stitching
     - 1 s
   * - Repair and detailed placement
     - 11 to 14 s
   * - Clock trees and repair
     - about 2 minutes
   * - Chain hold in shift
     - 7 s
   * - Timing of two modes at two corners
     - about 30 s
   * - Global route with repair
     - 30 to 50 s
   * - Detailed route
     - 50 to 95 s
   * - Repair on the routes, shift and func
     - 20 to 40 s each
   * - Final stage
     - 8 to 16 s
   * - GDS with seal ring, metal fill and Activ and GatPoly fill
     - about 30 s
   * - Whole sign-off run
     - about two and a half hours (timing sessions of 40 minutes each, and the decks)
   * - Checks of ``make ci-flow`` (three modes, floorplan and scan)
     - 12 s
   * - ``make scan-shift-flow``
     - 7 s
   * - ``make equivalence``
     - about 30 s
   * - ``make early`` (sign-off early run)
     - about 7 minutes

Synthesis gives 58,798 cells, 15,933 of them registers and 688 clock gates (84 pads and 12 macros included). After
the scan swap, the scan enable tree, repair and tie cells, 69,577 standard cells are placed (1.50 mm2), and after the
clock trees and the hold repairs of both modes 75,339 (1.59 mm2, 55.2% utilization). That is well over the plan's
32,000 placed instances. Sign-off's size check bounds the synthesized logic at 1.5 times the targets' 64,000 cells,
which the 58,798 synthesized cells meet.

``make ci-flow`` passes on the stitched database: every mode's constraints match, check_setup is clean apart from the
forwarded clocks' own ports, both core nets form one grid with every supply pin connected, and the floorplan and scan
check passes. The same check passes on the database after the chain hold repair. It fails as it should on
``tests/cases/floorplan_faults.tcl``, which turns a bank away from its channel, moves a cell into a halo and a port
register away from its pad, exchanges two pads and takes one routing layer away (``make test-floorplan-check``).
Those planted faults do not yet include a broken chain or enable; a trial with one scan input cut and one enable
taken off failed four scan items, as described under Scan.

The scan shift check passes on the stitched netlist (``make scan-shift-flow``) and on the netlist after the chain
hold repair, with chains of 3,983, 3,983, 3,982 and 3,983 flops and every bit equal. ``make equivalence`` proves the
stitched netlist equal to the RTL, with the scan enables and the scan output muxes' scan inputs held low in its copy
as the RTL has them. The sign-off early run on the placed DEF gives SIGNOFF PARTIAL with lock, sdc, constrained and
exceptions passing in func, bist and shift.

The clock figures and slacks in the sections before Routing rest on placement wire estimates. The routed design and
its sign-off runs are recorded in the run record Routed design and whole sign-off runs.

Open points:

- The chain hold repair in shift takes about 2,400 delay cells, most of them for the hops from core registers into the
  link and ring registers, which shift clocks 1.3 ns later so that the outputs keep their hold. An order of the
  chains that crosses the domains less often would need fewer.
- Synthesis still relaxes the dlN_clk clocks by 3.6 ns, because it does not time the forwarded clocks
  from the inverter's input; those clocks time only the downlink outputs.
- The scan chain hops add 350 mm of wire. A strip walk is near its best at 30 um strips; a smaller figure needs an
  ordering that follows the clusters of registers.
- The macros lead their registers by 0.92 to 0.95 ns rather than 1.0, because the taps of the core tree are discrete.
