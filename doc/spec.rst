Cell switch specification
=========================

The cell switch is one flat IHP SG13G2 chip with a pad ring of 84 pads and twelve single-port SRAM macros. Cells come in on four uplinks, are looked up in a connection table, stored once in one of eight buffer banks, queued once per destination beam, matched to four downlink channels and read out. The ports and registers are in the interface document (Cell switch interface). This document gives the units and the interfaces between them. Each unit's own detail is in its section document: Link side, Lookup and assembly, Queue manager, Matcher and crossbars, Register ring and BIST, and the implementation document for floorplan, clocks and power.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - NUM_BEAMS (parameter of cell_switch and switch_core)
     - 12, usable 12 to 17 (the outgoing label of 26 - NUM_BEAMS bits needs at least 9 bits). It was set from the first placement, where every value from 12 to 17 gave more than 80,000 placed instances and 12 came nearest the planned size.
   * - Placed instances
     - about 83,000 at 12 beams before the clock trees (first placement), about 90,000 in the final layout, about 830
       more for each beam
   * - Buffer
     - 8 banks of 64 cells, 512 cells, cell address c[8:0], bank c[8:6]
   * - Descriptors
     - 1024, even ones in descriptor memory 0, odd ones in descriptor memory 1
   * - Bank slot
     - 8 core cycles, one burst of 8 words of 64 bits per bank
   * - Line rate
     - 128 link cycles per cell, 153.6 core cycles

Outline
-------

The outline is frozen with the RTL. The core is square at 52% utilization of the placed design's cells and macros,
with every flop counted at its scan twin's area since all of them are swapped after the floorplan. The die adds the
pad ring to the core on every side. The figures below are those of the present RTL, which changed twice after the
first freeze (clock gates on the FIFO and buffer storage, then the restart, link reset and injection fixes).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells of the synthesized netlist, flops at their scan twins
     - 1,425,302 um2
   * - Twelve SRAM macros
     - 1,519,699 um2
   * - Core side at 52%
     - sqrt(2,945,001 / 0.52) = 2,379.8 um, rounded up to 630 rows of 3.78 um (2,381.40 um) and 4,962 sites of
       0.48 um (2,381.76 um)
   * - Ring band, pad, bond pad and seal ring band on each side
     - 60 + 180 + 70 + 70 = 380 um
   * - Die
     - 2,381.76 + 2 x 380 = 3,142 um square (rounded up), die_area_um2 9,872,164
   * - Core area
     - 5,671,923 um2 (core_area_um2)

After the scan enable tree, the clock trees and the repairs the core is 55% full.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Domain
   * - cell_switch
     - cell_switch
     - pads, u_pad_<port>, u_core
   * - u_core
     - switch_core
     - all
   * - u_reset
     - reset_control
     - all three
   * - u_link_clock_mux, u_ring_clock_mux
     - clock_mux
     - test clock selection
   * - u_uplink0 to u_uplink3
     - uplink_rx
     - link, with its cdc_fifo u_fifo
   * - u_assembler0 to u_assembler3
     - cell_assembler
     - core
   * - u_lookup
     - conn_lookup, with u_conn_table (sram_512x32)
     - core
   * - u_write_xbar
     - write_xbar
     - core
   * - u_bank0 to u_bank7
     - buffer_bank, each with u_sram (sram_512x64)
     - core
   * - u_read_xbar
     - read_xbar
     - core
   * - u_queue
     - queue_manager, with u_desc0, u_desc1, u_refcount (sram_512x32)
     - core
   * - u_scrubber
     - mem_scrubber
     - core
   * - u_matcher
     - matcher
     - core
   * - u_channel0 to u_channel3
     - channel_tx, with its cdc_fifo u_fifo
     - core and link
   * - u_ring
     - register_ring (13 ring_node instances and their register blocks)
     - ring and core
   * - u_control
     - chip_control
     - core
   * - u_bist
     - mbist_ctrl
     - core

Wrappers
--------

Every kit cell that the RTL names sits behind a wrapper: pad_input, pad_output and the supply pad wrappers for the I/O cells, sram_512x64 and sram_512x32 for the macros, clock_mux, clock_inverter and clock_gate for clock cells, sync_cell for a two-stage synchronizer.

sram_512x64 and sram_512x32 hold the macro, its mbist_collar and the registers at its pins. A request presented in cycle c (request, write, address, write data) is registered at the end of cycle c and reaches the macro pins in cycle c+1. The macro clock runs about 1.0 ns ahead of the registers, so the macro samples in cycle c+1, and the read data lands in the capture register at the end of cycle c+2. read_data is valid in cycle c+3 with read_valid high for one cycle. One request can be made every cycle. A_DLY is tied to 1 and A_BM to all ones.

.. list-table::
   :header-rows: 1

   * - Wrapper port
     - Direction
     - Description
   * - clk, rst_n
     - in
     - core_clk and the owner's reset
   * - request, write
     - in
     - access this cycle, write (1) or read (0)
   * - address[8:0], write_data[W-1:0]
     - in
     - word and data
   * - read_data[W-1:0], read_valid
     - out
     - capture register, three cycles after a read request
   * - bist_command[16:0]
     - in
     - from mbist_ctrl, see Register ring and BIST
   * - bist_fail
     - out
     - sticky compare failure of this macro

Resets and domain copies
------------------------

reset_control synchronizes each reset pad into its own domain (assertion asynchronous, release through a sync_cell). It also gives each domain a synchronized level of every other domain's reset, for logic that keeps running while another domain is in reset. Those copies are synchronized in assertion and in release, so no running register sees an asynchronous change. In test_mode every synchronized reset is the pad itself.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Meaning
   * - core_reset_n
     - core
     - core_rst_n, synchronized release
   * - link_reset_n
     - link
     - link_rst_n, synchronized release
   * - ring_reset_n
     - ring
     - ring_rst_n, synchronized release
   * - link_in_reset_core
     - core
     - link_rst_n asserted, through a sync_cell
   * - ring_in_reset_core
     - core
     - ring_rst_n asserted, through a sync_cell
   * - core_in_reset_link
     - link
     - core_reset_n asserted, through a sync_cell
   * - core_in_reset_ring
     - ring
     - core_reset_n asserted, through a sync_cell
   * - core_reset_seen_link
     - link
     - core_reset_n asserted, through a sync_cell that only fifo_reset_link_n clears, so a link reset does not set it. The uplink receivers tell a core reset from a link reset by it.
   * - fifo_reset_core_n, fifo_reset_link_n
     - core, link
     - low only while core_rst_n and link_rst_n are both low, released through a sync_cell in each domain. Clears the pointers and pointer synchronizers of every cdc_fifo.
   * - core_reset_echo, link_reset_echo
     - core, link
     - a domain's own reset seen back from the far domain, so a FIFO writer that leaves reset last waits until its reader has stopped flushing
   * - uplink_ready_reset_n
     - link
     - low at once while either core_rst_n or link_rst_n is low, released through a sync_cell. Clears every ulN_ready.

A cdc_fifo never clears one side's pointer while the other side runs. When one domain alone is reset, the reader empties the FIFO by loading its read pointer from the synchronized write pointer every cycle until both sides are out of reset, and the writer pushes nothing in that time. The pointers stay consistent, and a FIFO seen by a running domain never changes except by a push or a pop.

chip_control gives the datapath its own reset, datapath_reset_n. It is core_reset_n, and it also falls for 4 cycles at the end of memory BIST and on a queue memory restart. A restart first holds the matcher and waits until no read burst is in flight, because the reset would otherwise stop a burst that a channel has begun to send. It rises one core cycle after core_reset_n, which the FIFO flush order counts on. The register blocks and the ring's core side take core_reset_n, and the core sides of uplink_rx and channel_tx take datapath_reset_n. In test_mode datapath_reset_n is the core_rst_n pad.

Core interfaces
---------------

All of these run on core_clk. A request held high until its accept or grant pulse is called a held request.

Uplink FIFO to cell assembler (per uplink)

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - fifo_data[33:0]
     - cdc_fifo
     - {abort, start_of_cell, word[31:0]}. A word with abort set carries no data: the cell received so far on that uplink is incomplete and is dropped. word[0] of an abort word is 1 for a buffer overflow, word[1] for a sof inside a cell, word[2] for a nibble lost while the uplink was closed.
   * - fifo_valid
     - cdc_fifo
     - a word is at the output (first word falls through)
   * - fifo_pop
     - cell_assembler
     - take it

Cell assembler to lookup (per uplink)

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - lookup_request, lookup_index[8:0]
     - cell_assembler
     - held request, table entry from label bits 8:0
   * - lookup_grant
     - conn_lookup
     - one-cycle pulse, the request is taken
   * - lookup_valid
     - conn_lookup
     - one-cycle pulse, at most 4 cycles after the grant
   * - lookup_mask[NUM_BEAMS-1:0], lookup_label[LABEL_BITS-1:0], lookup_error
     - conn_lookup
     - with lookup_valid. lookup_error marks an uncorrectable entry.

Cell assembler to write crossbar (per uplink)

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - write_request
     - cell_assembler
     - a whole cell with a non-empty mask waits for a bank
   * - write_grant, write_cell[8:0]
     - write_xbar
     - one-cycle pulse in the last cycle of slot k. The burst is in slot k+1, into cell write_cell.
   * - buffer_index[2:0], buffer_read
     - write_xbar
     - word of the cell buffer wanted
   * - buffer_word[63:0]
     - cell_assembler
     - that word, one cycle after buffer_read
   * - write_done
     - write_xbar
     - one-cycle pulse after the last word has been written to the macro

Cell assembler to queue manager (per uplink)

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - enqueue_request, enqueue_cell[8:0], enqueue_mask[NUM_BEAMS-1:0]
     - cell_assembler
     - held request, after write_done
   * - enqueue_accept
     - queue_manager
     - one-cycle pulse, the cell is the queue manager's

Write crossbar to queue manager

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - bank_has_free[7:0], bank_free_cell[8][5:0]
     - queue_manager
     - head of each bank's free list, ready to hand out
   * - allocate[7:0]
     - write_xbar
     - pop those banks' free lists, any number in one cycle
   * - free_cells[9:0], free_descriptors[10:0]
     - queue_manager
     - pool counts, for ulN_ready

Matcher to queue manager

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - head_valid[NUM_BEAMS-1:0], head_cell[NUM_BEAMS][8:0]
     - queue_manager
     - the beam has a head descriptor and its cell is known
   * - dequeue[NUM_BEAMS-1:0]
     - matcher
     - pop those beams' heads, any number in one cycle, each only while its head_valid is high
   * - read_done_cell[8:0], read_done
     - read_xbar
     - a burst of that cell has ended: one reference less. One per cycle, in channel order, after the bursts of a slot.

Matcher and read crossbar to channels (per channel)

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - channel_ready
     - channel_tx
     - room for one more whole cell beyond those reserved, and the link side is out of reset
   * - channel_reserve
     - matcher
     - one-cycle pulse, a cell has been matched to this channel
   * - burst_valid, burst_first, burst_data[63:0], burst_beam[4:0]
     - read_xbar
     - 8 words of one cell in order, burst_first with the first, burst_beam with the first

Control to the datapath

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - datapath_reset_n
     - chip_control
     - reset of every datapath unit
   * - uplink_accept[3:0]
     - chip_control
     - enable, initialization done, no BIST and pool above its reserve. Sent to uplink_rx through a sync_cell for ulN_ready.
   * - uplink_open[3:0]
     - chip_control
     - enable, initialization done and no BIST. Nibbles that arrive while it is low are discarded, while a low uplink_accept alone is flow control.
   * - datapath_stop
     - mbist_ctrl
     - drain for BIST: no new lookups, writes, matches or scrub steps
   * - datapath_idle
     - chip_control
     - every burst, lookup and enqueue has ended: the AND of the idle outputs of the assemblers, conn_lookup, matcher, write_xbar, read_xbar and queue_manager
   * - init_done
     - chip_control
     - the table walk and the queue walk have ended
   * - channel_beam_map[4][NUM_BEAMS], beam_limit[NUM_BEAMS][9:0], scrub_enable, scrub_interval[11:0]
     - register blocks
     - configuration
   * - counter events
     - each unit
     - one-cycle pulses into the register blocks, named as the counters of the interface document

Timing between units
--------------------

The slot counter slot_phase[2:0] is the matcher's and goes to both crossbars and every bank. The matcher, the write crossbar and their neighbours follow the rules of the Matcher and crossbars document (Timing rules for the neighbours): a head, a free-list head or channel_ready may show its old value for a bounded number of cycles after the pulse that changes it, and the matcher leaves a matched beam out of the next two matching windows and a matched channel out of the next one. The lookup returns its result exactly 4 cycles after the grant, on one result bus shared by the four assemblers and qualified by each lookup_valid bit. A scrub request is held until its scrub_done pulse, with one address shared by the four memories.

ECC
---

The connection table, the descriptor memories and the reference count memory hold 26 data bits and 6 check bits, a Hamming code with an overall parity bit (secded_encode and secded_decode). The check bits are stored inverted, so an all-zero or all-one word, such as a March test leaves, decodes as uncorrectable.
