Lookup and assembly
===================

Each uplink has a cell assembler (u_assembler0 to u_assembler3) on the read side of its clock-crossing FIFO. It packs the 32-bit words of a cell into a one-cell buffer, asks the connection lookup (u_lookup) for the table entry named by the header's label, writes the outgoing label into the header, and hands the cell to the write crossbar and then to the queue manager. The connection table is one 512x32 macro (u_conn_table) with a single port, shared by the four uplinks, the register ring and the scrubber (u_scrubber). All three units run on core_clk and are reset by datapath_reset_n. The ports and registers seen from outside are given in Cell switch interface, and the signals between units in Cell switch specification, section Core interfaces.

Cell assembly
-------------

A cell is 16 FIFO words. The assembler pops a word whenever the FIFO shows one, except while its buffer holds a complete cell that has not been written yet and while datapath_stop is high. While link_in_reset_core is high the words popped are discarded (see Drop rules). Word 2k goes into the upper half and word 2k+1 into the lower half of buffer word k, so buffer word k holds bytes 8k to 8k+7 of the cell, the first byte in bits 63:56. Each byte of the buffer is written through a clock gate of its own (clock_gate, with the test enable on scan_en), which opens in the cycle that the byte's word is popped. The two bytes that take the outgoing label open for the label as well.

.. list-table::
   :header-rows: 1

   * - Buffer word
     - Bits 63:32
     - Bits 31:0
   * - 0
     - header (label in bits 47:32)
     - cell word 1
   * - k = 1 to 7
     - cell word 2k
     - cell word 2k+1

A word with start_of_cell set always begins a new cell at buffer word 0. The header's label bits 8:0 go to the lookup in the next cycle. When the result arrives, bits 47:32 of buffer word 0 are replaced by the outgoing label, zero-extended to 16 bits. The beam field and the reserved bits 26:16 stay as they came. A word without start_of_cell while no cell is open is popped and thrown away, so after a reset of the core the assembler waits for the next start of cell.

When the 16th word is in and the lookup result is known, the assembler decides in one cycle. A usable cell raises write_request and keeps it until write_grant, which also gives the buffer address (write_cell). The crossbar then reads the buffer with buffer_read and buffer_index, and buffer_word follows one cycle later. write_done frees the buffer, and the assembler starts popping again at once. It then holds enqueue_request with the cell and the beam mask until enqueue_accept. The next cell can fill the buffer meanwhile, but it is decided only after the previous enqueue has been accepted, so the cells of one uplink reach the queue manager in arrival order.

Drop rules
----------

A cell that is dropped leaves the buffer at once and gives one pulse on the counter output named below. Each uplink has its own four outputs, which feed the uplink's register block. The cells and limit counters come from the queue manager.

.. list-table::
   :header-rows: 1

   * - Case
     - When it is found
     - Pulse
   * - A word with start_of_cell arrives after 1 to 15 words of a cell
     - at that word, which starts the next cell
     - count_partial
   * - An abort word arrives (the cell in progress, if any, is dropped)
     - at that word
     - count_partial
   * - link_in_reset_core is high while 1 to 15 words of a cell are held
     - in the first cycle of the reset
     - count_partial
   * - A word with start_of_cell is popped and discarded while link_in_reset_core is high
     - at that word
     - count_partial
   * - A cut record (abort word with bit 3) arrives after 1 to 15 words of a cell
     - the cycle before it is popped, and the record counts again when popped
     - count_partial
   * - datapath_stop is high while 1 to 15 words of a cell are held
     - in the first cycle of the stop
     - count_partial
   * - The entry is uncorrectable (lookup_error)
     - at the decision
     - count_uncorrectable
   * - The entry's beam mask is empty
     - at the decision
     - count_empty
   * - free_cells is 0, or free_descriptors is below the number of beams in the mask
     - at the decision
     - count_pool
   * - free_cells falls to 0 while write_request waits for its grant
     - in that cycle
     - count_pool

An abort word counts one partial cell whether or not words of that cell had reached the assembler, because the receiver sends it only for a cell it has already cut short. The exception is a cell already counted during a link reset, because it was held or its first word was discarded: its own abort word, if one follows, does not count it again. A flag (cut_counted) marks such a cell until the next start of cell or abort word. A cut record always counts, because it stands for a cell of which no word reached the FIFO. One cell is counted a cycle, so during a link reset a held partial cell is dropped before the next word is popped, and a cut record behind a partial cell waits a cycle for that cell's drop. The uncorrectable check comes before the mask check, because the mask of such an entry means nothing. write_request is never raised while free_cells is 0. The write crossbar grants no bank while every bank is empty, so a waiting cell is dropped when free_cells reaches 0 instead of holding the uplink until cells come back. A complete cell keeps going through link_in_reset_core and datapath_stop, so a drain for memory BIST ends with every complete cell enqueued and every partial cell counted.

Only one lookup per assembler is in flight. When a cell is dropped after its lookup was granted, the result is thrown away when it arrives, and the lookup of the next header is requested only after that. lookup_request may therefore fall without a grant when its cell is dropped.

Lookup pipeline
---------------

The table wrapper registers a request at its input, drives the macro pins in the next cycle and has the read data in its capture register two cycles after that (Cell switch specification, section Wrappers). The decoder works on the capture register, so no logic sits between the macro output and a register. Counting the cycle in which the header leaves the FIFO as cycle 1, an uplink lookup without contention goes as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Step
   * - 1
     - cell_assembler
     - fifo_pop of the header word, written into buffer word 0
   * - 2
     - conn_lookup
     - lookup_request from the assembler's register, arbitration, lookup_grant, address into the wrapper's input register
   * - 3
     - sram_512x32
     - address at the macro pins, macro read
   * - 4
     - sram_512x32
     - read data into the capture register
   * - 5
     - conn_lookup
     - syndrome and correction, result register
   * - 6
     - cell_assembler
     - lookup_valid with mask, label and error, label written into the buffer and mask registered

The result is registered in the assembler at the end of cycle 6, which meets the required budget of 6 cycles, and lookup_valid comes exactly 4 cycles after lookup_grant. The unit bench measures 6 cycles. With all four uplinks asking in the same cycle the results come in cycles 6 to 9, in round-robin order.

Arbitration
-----------

The table takes one access a cycle. The order of service is fixed:

#. the init walk, while it runs,
#. the uplinks, round robin: the pointer moves to the uplink after the one served,
#. the ring access,
#. the scrubber, its read and its write-back alike.

A grant is given in the cycle of the request, from registered requests, so a request that arrives alone is served at once. datapath_stop refuses ring accesses but still serves lookups, because the assemblers themselves stop taking new cells and the scrubber stops starting steps, and a complete cell must be able to finish. An assembler asks again at the earliest 5 cycles after its grant, because it waits for the result first, so the four uplinks leave at least one free cycle in every five. An uplink waits at most 3 cycles, the ring at most 4 and the scrubber at most 5 behind them, which keeps every requester within the 6 cycles of Cell switch interface, section Access rules.

.. list-table::
   :header-rows: 1

   * - Requests in one cycle
     - Outcome
   * - Several uplinks
     - The one nearest the pointer is served, the others keep their requests.
   * - Uplinks and the ring
     - An uplink is served. The ring is served in the first cycle without an uplink request.
   * - Ring and scrubber
     - The ring is served first.
   * - A ring write and a lookup of the same entry
     - Whichever is granted first reaches the macro first. A lookup granted before the write returns the old entry, one granted after it returns the new entry. The macro reads and writes whole words, so a mix is not possible.
   * - A ring access before the walk has ended, or while datapath_stop is high
     - table_grant and table_error in the cycle of the request. The table is not touched, and there is no table_read_valid.

Table format
------------

An entry holds 26 data bits and 6 check bits.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Contents
   * - 31
     - overall parity over bits 30:0, stored inverted
   * - 30:26
     - Hamming check bits 4:0, stored inverted
   * - 25:NUM_BEAMS
     - outgoing label (LABEL_BITS = 26 - NUM_BEAMS, 10 at 16 beams)
   * - NUM_BEAMS-1:0
     - beam mask, bit b for beam b

Data bit k takes the k-th code position from 1 to 31 that is not a power of two (3, 5, 6, 7, 9 and so on), and check bit i covers every position with bit i set. The decoder reports corrected when the overall parity fails, which covers a flipped check or parity bit as well, and flips the data bit whose position equals the syndrome. It reports uncorrectable when the parity holds and the syndrome is not zero. Because the check and parity bits are stored inverted, the all-zero and the all-one word both read as uncorrectable, and an empty entry (mask 0, label 0) is stored as 0xFC000000.

Init walk
---------

After datapath_reset_n rises, conn_lookup writes the empty entry to the 512 words in order, one a cycle, and then raises table_init_done, 512 cycles after the reset ends. Lookups, ring accesses and scrub steps wait until then, and a ring access during the walk gets table_error.

Ring access
-----------

Node 10 of the register ring holds table_request with table_write, table_index and table_write_data until table_grant. A write ends with the grant and stores the data with fresh check bits. A read returns one table_read_valid pulse 4 cycles after the grant, with the corrected data, table_read_corrected and table_read_uncorrectable. The node turns these into bits 25:0, 30 and 31 of its reply. An uncorrectable read returns the stored data bits as they are. table_error marks a refused access, which the node answers with status 11.

Scrubbing
---------

mem_scrubber starts one step every scrub_interval cycles while scrub_enable and init_done are high and datapath_stop is low. A step raises scrub_request for all four control memories at once, with one scrub_address, and each owner reads, corrects and writes back that word. Each request bit stays high until its owner pulses the matching scrub_done bit, and the request falls in the cycle after. The address moves on when all four have answered. If a step takes longer than the interval, the next one starts as soon as it ends. An owner must not start a second sequence in the cycle of its scrub_done.

.. list-table::
   :header-rows: 1

   * - Bit of scrub_request and scrub_done
     - Memory
     - Owner
   * - 0
     - connection table
     - conn_lookup
   * - 1
     - descriptor memory 0
     - queue_manager
   * - 2
     - descriptor memory 1
     - queue_manager
   * - 3
     - reference count memory
     - queue_manager

In conn_lookup the sequence is a read at scrubber priority, the decoded result 4 cycles later and, only for a corrected word, a write-back of the corrected data with fresh check bits, again at scrubber priority. A clean word or an uncorrectable one is not written, and the uncorrectable one stays for the host to rewrite. Other accesses are not blocked during the sequence. Instead, a ring write granted to the same entry between the scrub read and the write-back cancels the write-back, since that write has fresh check bits of its own and is the newer data. The outcome is that of a locked sequence: the ring write comes after the scrub and is never lost. A ring write granted before the scrub read is seen by the read. Lookups in between read the old word and correct it themselves.

Memory errors and injection
---------------------------

Every decoded read of the table, whether a lookup, a ring read or a scrub read, gives a pulse on count_corrected or count_uncorrectable for the memory error counters of node 12. When inject_armed is high, the next write to the table stores its word XOR inject_flip, and inject_used pulses in the cycle of that write. The register block clears its armed bit on that pulse. Every write counts, ring writes, scrub write-backs and the init walk alike. The walk asks for a write while datapath_reset_n is still low, but the wrapper's pin registers are held in reset then, so inject_used is also gated by the unit's reset and the first write taken after it carries the flip.

NUM_BEAMS
---------

cell_assembler and conn_lookup accept NUM_BEAMS from 12 to 17. Outside that range each of them instantiates a module named num_beams_outside_12_to_17, which does not exist, so elaboration stops with that name in the message in the simulator, in synthesis and in lint.

Ports
-----

cell_assembler, one per uplink. The lookup result is one bus from conn_lookup shared by the four assemblers, qualified by each uplink's lookup_valid bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk, rst_n
     - in
     - core_clk, datapath_reset_n
   * - fifo_data[33:0], fifo_valid
     - in
     - FIFO word {abort, start_of_cell, word[31:0]} and its valid
   * - fifo_pop
     - out
     - take the word shown
   * - lookup_request, lookup_index[8:0]
     - out
     - held request for a table entry
   * - lookup_grant, lookup_valid
     - in
     - this uplink's bits from conn_lookup
   * - lookup_mask[NUM_BEAMS-1:0], lookup_label[LABEL_BITS-1:0], lookup_error
     - in
     - shared result bus
   * - free_cells[9:0], free_descriptors[10:0]
     - in
     - pool counts from the queue manager
   * - write_request
     - out
     - a decided cell waits for a bank
   * - write_grant, write_cell[8:0], buffer_index[2:0], buffer_read, write_done
     - in
     - from the write crossbar
   * - buffer_word[63:0]
     - out
     - buffer word, one cycle after buffer_read
   * - enqueue_request, enqueue_cell[8:0], enqueue_mask[NUM_BEAMS-1:0]
     - out
     - held request to the queue manager
   * - enqueue_accept
     - in
     - from the queue manager
   * - link_in_reset_core, datapath_stop
     - in
     - link domain in reset, drain for BIST
   * - idle
     - out
     - no cell held, no lookup, write or enqueue open (for datapath_idle)
   * - count_partial, count_empty, count_uncorrectable, count_pool
     - out
     - counter pulses

conn_lookup, with u_conn_table (sram_512x32), u_encode (secded_encode) and u_decode (secded_decode).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk, rst_n
     - in
     - core_clk, datapath_reset_n
   * - lookup_request[3:0], lookup_index[4][8:0]
     - in
     - one request and index per uplink
   * - lookup_grant[3:0], lookup_valid[3:0]
     - out
     - one-cycle pulses per uplink
   * - lookup_mask[NUM_BEAMS-1:0], lookup_label[LABEL_BITS-1:0], lookup_error
     - out
     - result, with lookup_valid
   * - table_request, table_write, table_index[8:0], table_write_data[25:0]
     - in
     - held ring access from node 10
   * - table_grant, table_error
     - out
     - access taken, or refused with table_error
   * - table_read_valid, table_read_data[25:0], table_read_corrected, table_read_uncorrectable
     - out
     - read result, one pulse
   * - scrub_request, scrub_address[8:0]
     - in
     - bit 0 of the scrubber's step
   * - scrub_done
     - out
     - the step has ended for the table
   * - inject_armed, inject_flip[31:0]
     - in
     - injection for memory 0 from node 12
   * - inject_used
     - out
     - the injection was stored
   * - count_corrected, count_uncorrectable
     - out
     - memory error pulses of the table
   * - datapath_stop
     - in
     - refuse ring accesses
   * - table_init_done
     - out
     - the walk has ended
   * - idle
     - out
     - walk ended, no read in flight, no scrub sequence open (for datapath_idle)
   * - bist_command[16:0], bist_fail
     - in, out
     - BIST port of u_conn_table

mem_scrubber.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk, rst_n
     - in
     - core_clk, datapath_reset_n
   * - scrub_enable, scrub_interval[11:0]
     - in
     - configuration from node 12
   * - init_done, datapath_stop
     - in
     - from chip_control and mbist_ctrl
   * - scrub_request[3:0], scrub_address[8:0]
     - out
     - one held request per memory, one address for the step
   * - scrub_done[3:0]
     - in
     - one pulse per memory from its owner

Verification
------------

tests/unit/secded_tb.sv encodes the all-zero, all-one, alternating and walking patterns and 300 random data words, and checks the decoder on the clean word, all 32 single flips and all 496 double flips of each, on 20,000 more clean random words, and on the all-zero and all-one words. tests/unit/lookup_tb.sv runs the four assemblers, conn_lookup with the kit's behavioural macro model, and mem_scrubber against models of the FIFOs, the write crossbar, the queue manager and the other three scrub owners. It checks every enqueued cell word by word, header and mask included, and every counter pulse against its expected count. Its phases are the walk and ring refusal during it, a read of all 512 empty entries, the entry programming with injected single and double errors, the uncontended and contended lookup latency and the round-robin order, mixed traffic with random FIFO gaps, partial cells, abort words, stray words, empty, corrected and uncorrectable entries, the scrubber and ring reads running beside it, a ring write swept from 6 cycles before to 4 cycles after a lookup of the same entry, a scrub of a corrected and an uncorrectable entry, a ring write swept across a scrub sequence of the same entry, the pool drops, link_in_reset_core and datapath_stop with partial and complete cells, words left in the FIFO at a link reset (the tail of the held cell and the head of the next, each counted once, the next cell's own abort not counted again), a cut record after the reset and a cut record behind a partial cell. Both print BENCH PASS as their last line only when every check held.
