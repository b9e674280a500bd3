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

The flow ends at detailed placement today, so the hand-off views (GDS, LEF, Liberty, netlist, SPEF) are not built yet. The constraints of the three modes (func, bist, shift) are in constraints/.
