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
   * - Repair and detailed placement
     - ``flow/detail_place.tcl``
     - ``detail_place.odb``, ``placed.def``, ``detail_place_timing.txt``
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
   * - ``make picture``
     - the picture of the placed DEF
   * - ``make ci-flow``
     - through global placement, then the checks of every mode's constraints and supplies and the floorplan check
   * - ``make check-floorplan``
     - the floorplan check on the placed database
   * - ``make test-floorplan-check``
     - the floorplan check on planted faults, which must find each of them
   * - ``make equivalence``
     - equivalence of the netlist after global placement with the RTL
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

With the present RTL at its default of 16 beams, synthesis gives 1.560 mm2 of standard cells (counted with the scan
twins) and the macros take 1.520 mm2, so

    side = sqrt(3.079 mm2 / 0.52) = 2,433 um

which rounds to a core of 2,434.56 x 2,434.32 um (644 rows) and a die of 3,195 um. That is larger than the 2.9 mm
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

The layer stack in use is Metal1 to TopMetal2. Signals route on Metal2 to TopMetal2; Metal1 holds the cell pins and the
rails. The tracks follow the cells' grid (0.48 um in x, 0.42 um in y on Metal1 to Metal5).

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
flops with both outputs).
The scan enable of each twin is the net from the scan_en pad, and its scan input holds the flop's own output, so that
the shift path is defined. The chains are stitched by location after the first global placement, in a stage between
global and detailed placement that rewires only the scan inputs; until then the chains are open.

Placement
---------

Global placement is timing driven, with the ports timed against the clock latency still to come (virtual clock tree),
at a target density of 0.62. Detailed placement follows an electrical repair (slew, capacitance and fanout, which
also buffers the scan enable to every scan flop). Timing at this stage uses the slow corner, ideal clocks and wire
estimates from placement.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - core_clk
     - 0.368
     - 0
     - 0
   * - link_clk
     - 2.235
     - 0
     - 0
   * - ring_clk
     - 6.636
     - 0
     - 0
   * - recovery (resets)
     - 0.616
     - 0
     - 0
   * - dl0_clk to dl3_clk
     - -3.7 to -3.9
     - -22 each
     - 6 each

The worst core_clk paths run from the bank macros' read data into their capture registers (u_sram.u_access.read_data),
which the earlier clock of the macros will relieve. Timing repair waits for
the clock tree; an earlier placement of the same RTL, before the last RTL changes, missed core_clk by 0.26 ns at the
reset echo into the channel FIFOs, so the margin is thin. The dlN_clk rows are not meaningful yet: with ideal clocks the forwarded clock carries no pad delay while
its data does, so each channel shows the 4 to 5 ns of its output pad as a miss until the tree is built and the clocks
are propagated.

Constraints
-----------

The constraints are written by mode: ``constraints/func.sdc`` and ``constraints/bist.sdc`` for the mission modes,
``constraints/shift.sdc`` for scan shift, and ``constraints/common.tcl`` for what every mode shares (board drive and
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
     - output delay 3.5 (max) and -1.0 ns (min) against dlN_clk, the generated clock on the dlN_clk port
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

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), which is the clock itself until
the tree is built. Every pad is driven by sg13g2_buf_4 and loaded with 10 pF. Derates are 5% early and late on cells
and nets, and the uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock.

test_mode and scan_en are held by case analysis: both at 0 in func and bist, both at 1 in shift. In shift, every clock
mux selects core_clk, so the one clock is core_clk at 40 ns.

Crossings
~~~~~~~~~

The three input clocks are asynchronous. Every path between them ends in the first stage of a sync_cell, leaves the
storage of a cdc_fifo through the read multiplexer, or is a held field of a ring handshake. Each gets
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

The bound is 8.333 ns, the shorter period of each pair. A Gray pointer then changes at most one bit per source cycle
at the first stage. A FIFO word or a held field is written at least one cycle before the pointer or toggle that
announces it, and it is read two destination cycles after that pointer or toggle arrives, so it has settled. No
crossing joins link_clk and ring_clk. The same registers are selected by their clock (``all_registers -clock``), so
that a synchronizer fed from its own domain, such as the ring's delayed reset, keeps its ordinary timing.

The asynchronous inputs get an input delay of 0 on the clock of the domain that they enter and a bound from the pad:
8.333 ns for core_rst_n, 10 ns for link_rst_n and the four dlN_hold inputs, 40 ns for ring_rst_n. Each must reach
its synchronizer within one period of the capturing clock, so dlN_hold stops the channel within three link cycles
of the pad and every reset assertion is seen by the next edge of its own clock. test_mode and scan_en are held by
case analysis in every mode, so they carry no paths and need no bound.

A fourth mode for scan capture (test_mode 1, scan_en 0, core_clk at 40 ns) was tried. The sign-off configuration
accepts it, but its early run fails, because the locked limits give no clock period, uncertainty, port budget, drive
or load for that mode; it needs its own entries in the limits first.

What was run
------------

All figures here come from the present RTL at 16 beams, with every stage run by make from a clean build folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
   * - Synthesis
     - 15 s
   * - Floorplan and pad ring
     - 3 s
   * - Macros
     - 2 s
   * - Scan flops
     - under 1 s
   * - Power grid and pad straps
     - 3 s
   * - Global placement
     - 26 s
   * - Repair and detailed placement
     - 7 s
   * - Checks of ``make ci-flow`` (three modes, floorplan)
     - 12 s
   * - ``make equivalence``
     - about 1.5 minutes
   * - ``make early`` (sign-off early run)
     - about 5 minutes

Synthesis gives 74,075 cells, 16,472 of them registers (84 pads and 12 macros included). After the scan swap, repair
and tie cells, 86,154 standard cells are placed, with 1.65 mm2 of area, and the placed utilization is 53.4%. That is
well over the plan's 32,000 placed instances and over the ceiling of 64,000 in the targets.

``make ci-flow`` passes: every mode's constraints match, check_setup is clean apart from the forwarded clocks' own
ports, both core nets form one grid with every supply pin connected, and the floorplan check passes. The floorplan
check fails as it should on ``tests/cases/floorplan_faults.tcl``, which turns a bank away from its channel, moves a
cell into a halo and a port register away from its pad, exchanges two pads and takes one routing layer away (``make
test-floorplan-check``). The sign-off early run on the placed DEF gives SIGNOFF PARTIAL with lock, sdc, constrained
and exceptions passing in func, bist and shift.

``make equivalence`` proves the netlist after global placement (scan flops swapped, repair buffers in, chains open) equal
to the RTL in about a minute and a half, from a reset of all three domains.

Not run yet: the clock tree, routing, extraction and every sign-off check after placement. The scan chains are not
stitched, so the shift mode is checked only for its constraints.
