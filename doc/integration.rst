Integration notes
=================

The cell switch is a complete chip with its own pad ring, so integration means the board and the payload around it. This page collects what the neighbours of the chip must provide and what they get. Pins, timing at the pins and registers are in the interface document (Cell switch interface).

What the board provides
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - Core supply
     - 1.2 V on five VDD and five VSS pads, one pair on each side and two pairs on the south side next to the buffer banks
   * - I/O supply
     - 3.3 V on two IOVDD and two IOVSS pads (east and west)
   * - core_clk
     - 120 MHz at the northeast corner pad
   * - link_clk
     - 100 MHz from the decoder on the west side, the clock the uplinks are timed to
   * - ring_clk
     - 25 MHz on the north side
   * - Resets
     - core_rst_n, link_rst_n and ring_rst_n, each held low for at least 640 ns with its clock running, all three together at power-up
   * - test_mode, scan_en
     - tied low in operation

Each uplink must stop within 16 nibbles after it sees ulN_ready low. Each downlink receiver captures on the rising edge of dlN_clk and may assert dlN_hold at any time.

Bring-up sequence
-----------------

1. Assert the three resets together for at least 640 ns and release them.
2. Poll node 0 status over the ring until bit 0 (initialization done) reads 1. This takes about 520 core cycles after core_rst_n.
3. Write the connection table entries (node 10), the channel-to-beam maps (nodes 5 to 8) and, if the defaults do not suit, the beam limits (node 9).
4. Set the uplink enables in node 0, address 0x001.

Memory BIST is started from node 11. It drains the datapath, tests all twelve macros and ends with the same initialization, so steps 2 to 4 must be repeated after it.

Test mode
---------

With test_mode high every clock tree runs from core_clk and every reset follows its pad. Scan chain N enters on ulN_data[0] and leaves on dlN_data[0], four chains of about 3,980 flops each, shifted with scan_en high at up to 25 MHz.

Deliverables
------------

``make handoff`` builds the signed-off layout and writes its hand-off views into build/flow_eco/handoff, with a
SHA256SUMS file over them. Every view is taken from the final database of the ECO build, the layout that sign-off
judges.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - cell_switch.gds
     - The layout with seal ring, metal fill and Activ and GatPoly fill, the kit's cells and macros merged in
   * - cell_switch.lef
     - Abstract of the die: outline, the bond pads as pins on TopMetal2, and every routing layer blocked over the die
   * - cell_switch.v, cell_switch.pg.v
     - Netlist without fill cells and antenna diodes; the same with supply connections and the diodes, for
       power-aware simulation and LVS
   * - cell_switch_func.sdc, cell_switch_bist.sdc, cell_switch_shift.sdc
     - The constraints of each mode, written flat from the final database with the clock trees propagated
   * - cell_switch_<corner>.spef
     - Parasitics of the final layout at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, from sign-off's
       extraction, which its timing reads
   * - cell_switch_<corner>.lib
     - Timing model of the chip at each corner, written on that corner's parasitics with the functional
       constraints

The timing models are written without the board drive of the constraints, so the user's own drive and load apply
at every pin. Their voltage map gives the I/O supply the core voltage, as the model writer does for every supply;
the pads' own Liberty gives the real I/O levels. The model writer leaves out the exceptions that end on pins inside
the chip (the bounds on the clock-domain crossings), so a model may be pessimistic on paths that they cover.
