Register ring and BIST
======================

The register ring (u_ring, module register_ring) carries every configuration register, counter and status bit of the chip on its own 25 MHz clock. It is a chain of 13 ring_node instances from ring_in to ring_out. Each node serves one register block in the core domain and hands each access across by a request and acknowledge handshake. Beside the ring sit chip_control (u_control), which owns the datapath reset and the uplink acceptance, and mbist_ctrl (u_bist), which runs the memory test of all twelve macros. The frame format, status codes and register map are those of the interface document (Register ring, Register map, Access rules).

Ring timing
-----------

Every node has exactly one register in the serial path. Node 0's register takes ring_in on the rising edge of ring_clk and sits beside the pad, and node 12's register drives ring_out. A node's register loads either the incoming bit or, while a frame that it has matched passes its data and status fields, its own reply bit, so ring_in reaches node 0's register through one 2-input multiplexer. The node's frame registers sample the same input.

We count the edges of a frame from the one on which node 0 samples the start bit (edge 0). Node k samples bit i on edge i + k, and bit i leaves on ring_out after edge i + 12, so the host sees it on edge i + 13.

.. list-table::
   :header-rows: 1

   * - Bit of the frame at node k
     - What the node does
   * - 0
     - A 1 while the node is idle starts a frame.
   * - 1 to 4
     - Node field, shifted in.
   * - 5
     - The node field is complete. If it matches, the node is selected. It is busy if its handshake is still open, otherwise it takes the frame.
   * - 5, 6
     - Operation, shifted in.
   * - 7 to 16
     - Address, shifted into the held address if the frame is taken.
   * - 17 to 48
     - Data, shifted into the held data if taken. A selected node sends its reply data in place of the incoming bits, most significant bit first.
   * - 49, 50
     - A selected node sends its status, most significant bit first.
   * - 50
     - End of the frame. A taken read or write toggles the request.

The node keeps the result of its last access (data and status). It rotates the result once around its own length as it sends it, so the result is still there for the next frame. A no-operation frame (op 00 or 11) returns the kept result and leaves it in place, so the same result can be read any number of times. Only the end of a new handshake replaces it. A busy node sends data 0 and status 10 and drops the frame's operation, and the result that is still on its way is kept for a later frame. The busy decision is taken at bit 5, so a handshake that closes later in the same frame still gives status 10.

Frames may follow each other with one idle bit between them, and the next frame for the same node then arrives at least 52 ring cycles after the previous one ended. A register handshake takes about 4 ring cycles, so a node is busy only while a table access is held up in the lookup unit.

Handshake
---------

Each node has its own handshake. The ring side holds the operation, address and data of the access. The core side holds the reply. Neither toggle nor any held field has a reset of its own.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Description
   * - request_toggle
     - ring
     - toggles at the end of a taken read or write
   * - held_write, held_address, held_data
     - ring
     - loaded while the handshake is closed, read by the core while it is open
   * - request_core
     - core
     - request_toggle through a sync_cell
   * - acknowledge_toggle
     - core
     - set equal to request_core when the core closes the handshake
   * - reply_data, reply_error
     - core
     - loaded together with acknowledge_toggle
   * - acknowledge_ring
     - ring
     - acknowledge_toggle through a sync_cell

The handshake is open on the ring side while request_toggle and acknowledge_ring differ, and pending on the core side while request_core and acknowledge_toggle differ. A normal access runs as follows.

1. On edge 50 + k the node toggles request_toggle. The held fields have been stable since bit 16 (address) and bit 48 (data).
2. Two or three core cycles later request_core changes. The node raises access_request for one cycle, and the register block decodes the held address and data directly, so the block's enables follow from the synchronized request.
3. One cycle later the block answers with access_done and its read data (write data returns 0). The table port answers when the lookup unit has granted and, for a read, returned the entry.
4. With access_done the node loads reply_data and reply_error and sets acknowledge_toggle.
5. Two or three ring cycles later acknowledge_ring changes and the ring side loads its result from the held reply (status 01, or 11 with data 0 on an error). The handshake is closed.

A request that the core side sees while ring_in_reset_core is high is closed at once with reply_error set and no access. That copy is high while the core itself is in reset, for two core cycles after core_reset_n is released, and while the ring is in reset. An access that has already started when that happens is completed.

Reset cases
~~~~~~~~~~~

A reset of one side never clears a field that the other side may still be reading. It only stops new handshakes, and a handshake that meets the reset ends with status 11 or is dropped.

core_rst_n during an access:

1. Before the request reaches the core, or while the core is in reset: the core side closes the handshake with an error. The next frame gets status 11 and data 0.
2. While the block is serving it: the block and the node's access state are cleared, the pending request is then closed with an error, and the next frame gets 11.
3. After the core has acknowledged, with the acknowledge still in the ring's synchronizer: the reply registers are not cleared by the core reset, so the ring loads the true result with status 01. An access that the core made before its reset therefore returns its real data, and never a cleared value with status 01.
4. Every frame taken while the core is in reset gets status 11 on the next frame. After core_rst_n is released the first frame is handled normally, and every register is at its reset value.

ring_rst_n during an access:

1. Before edge 50 + k the frame is lost, no handshake starts, and nothing in the core changes.
2. After edge 50 + k the held fields stay as they are, so the core either completes the access whole (if it saw the request before ring_in_reset_core rose) or drops it. A write therefore lands whole or not at all.
3. The ring side forgets the access. The first reply of every node after the reset is status 01 with data 0, and a result that arrives for an access from before the reset is discarded.
4. While ring_reset_n is low every node's register holds 0, so ring_out is 0 and no frame is taken.

The request toggle is cleared while a synchronized copy of ring_reset_n (ring_running in register_ring, two ring cycles behind the reset) is low, which gives both toggles a known value at power-up because the core side follows the request while it sees the ring in reset. Clearing the toggle can look like a new request to the core. That request arrives while ring_in_reset_core is high, because the copy of the ring reset reaches the core within three core cycles and the clear comes two ring cycles after the reset, so the core closes it with an error and no access. We use the synchronized copy rather than ring_reset_n itself so that the clear never races that copy.

The ring leaves reset on the second rising edge of ring_clk after ring_rst_n rises, through the reset synchronizer. The first start bit that the ring can take is therefore the one sampled on the third rising edge after ring_rst_n rises. A frame that ring_rst_n cut must not be continued after the reset, and no frame may start on the first two edges, because in either case a later 1 bit of the frame would be read as a start bit. ring_in stays 0 from the reset until the next start bit.

Register blocks
---------------

Each block is a core-domain module with the same access port (access_request, access_write, access_address, access_write_data, access_done, access_read_data, access_error) and takes core_reset_n. Only as many data bits as a block can use are held on the ring side and sent back, so the held and reply widths differ per node.

.. list-table::
   :header-rows: 1

   * - Node
     - Module
     - Write bits held
     - Read bits returned
   * - 0
     - chip_registers
     - 4
     - 32
   * - 1 to 4
     - uplink_registers
     - none used
     - 16
   * - 5 to 8
     - channel_registers
     - NUM_BEAMS
     - 16, or NUM_BEAMS if larger
   * - 9
     - beam_registers
     - 10
     - 16
   * - 10
     - table_port
     - 26
     - 32
   * - 11
     - bist_registers
     - 1
     - 12
   * - 12
     - error_registers
     - 32
     - 32

Counters use event_counter (16 bits, wrapping). A write to a counter clears it, and an event in the cycle of that write is counted after the clear, so the counter then reads 1. Where two causes meet on one register in one cycle the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring write of control and the enable clear at the end of BIST or of a queue memory restart
     - The clear wins and the enables are 0.
   * - Write-1-to-clear of a status bit and a new event of that bit
     - The bit stays set.
   * - Ring write of inject and inject_used
     - The written value stands.

table_port copies the index and write data into core registers when it starts, holds table_request until table_grant, and for a read waits for table_read_valid. It returns status 11 without asking the lookup unit while init_done is low, and when the lookup unit answers with table_error (which comes with table_grant). Addresses 0x200 to 0x3FF are not listed and are not forwarded. chip_control holds init_done low while BIST runs, so node 10 also returns 11 during the test.

Ring ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port of register_ring
     - Direction
     - Description
   * - ring_clk, ring_reset_n, ring_in, ring_out
     - in, in, in, out
     - ring clock, its synchronized reset, serial input and output
   * - core_clk, core_reset_n, ring_in_reset_core
     - in
     - core clock, its synchronized reset, ring reset as seen by the core
   * - chip_status[3:0]
     - in
     - from chip_control: link reset seen, queue restart pulse, BIST running, init done
   * - uplink_enable_clear, uplink_enable[3:0]
     - in, out
     - control register of node 0
   * - count_cells, count_partial, count_empty, count_uncorrectable, count_pool, count_limit [3:0]
     - in
     - uplink counter events, one bit per uplink
   * - channel_count_cells[3:0], channel_beam_map[4][NUM_BEAMS]
     - in, out
     - channel counter events and beam maps
   * - beam_skip[NUM_BEAMS], beam_length[NUM_BEAMS][10:0], beam_limit[NUM_BEAMS][9:0]
     - in, in, out
     - beam queues
   * - init_done and the table_* signals
     - in and both
     - node 10 to conn_lookup
   * - bist_start, bist_running, bist_done, bist_passed, bist_failures[11:0]
     - out, in
     - node 11 to mbist_ctrl
   * - inject_memory[1:0], inject_flip[31:0], inject_armed, inject_used
     - out, in
     - error injection
   * - memory_corrected[3:0], memory_uncorrectable[3:0]
     - in
     - ECC events in the memory order table, descriptor 0, descriptor 1, reference count
   * - scrub_enable, scrub_interval[11:0]
     - out
     - scrubber settings

Chip control
------------

chip_control derives the datapath reset and the uplink acceptance, and it gathers the status bits of node 0.

.. list-table::
   :header-rows: 1

   * - Port of chip_control
     - Direction
     - Description
   * - clk, core_reset_n
     - in
     - core clock and reset
   * - core_rst_n, test_mode
     - in
     - reset pad and test mode, for the scan reset
   * - uplink_enable[3:0]
     - in
     - from node 0
   * - table_init_done, queue_init_done
     - in
     - the two initialization walks have ended
   * - bist_running, bist_restart
     - in
     - from mbist_ctrl
   * - queue_memory_error
     - in
     - restart pulse from the queue manager
   * - link_in_reset_core
     - in
     - link reset as seen by the core
   * - read_path_idle
     - in
     - matcher_idle and read_idle, no read burst planned or in flight
   * - free_cells[9:0], free_descriptors[10:0]
     - in
     - pool counts
   * - unit_idle[IDLE_INPUTS-1:0]
     - in
     - idle signals of the datapath units (parameter IDLE_INPUTS, default 8)
   * - datapath_reset_n
     - out
     - reset of every datapath unit
   * - restart_hold
     - out
     - stops the matcher while a restart waits for the read path
   * - uplink_accept[3:0], uplink_open[3:0]
     - out
     - registered
   * - init_done, datapath_idle
     - out
     - registered
   * - uplink_enable_clear
     - out
     - to node 0, one cycle
   * - chip_status[3:0]
     - out
     - to node 0

datapath_reset_n is a register cleared by core_reset_n and released one cycle after it. A bist_restart or queue_memory_error pulse pulls it low for exactly 4 cycles and clears the uplink enables one cycle later. The pull waits until read_path_idle (the matcher stopped with no plan, and the read crossbar with no route or burst) is high, and meanwhile restart_hold stops the matcher and the uplinks stay closed. At the end of BIST the drain has already stopped everything, so the pull follows the pulse at once. After a queue memory error it waits for the bursts in flight, at most about three bank slots, so that no channel is left inside a cell. In test_mode it is the core_rst_n pad. uplink_accept[u] is the registered AND of the enable, init_done, at least 12 free cells, at least 8 times NUM_BEAMS free descriptors, no BIST (bist_running covers the drain) and no restart, pending or in progress. init_done is table_init_done and queue_init_done while BIST is not running. datapath_idle is every unit idle with both walks done, so a BIST start waits for a walk in progress.

Memory BIST
-----------

mbist_ctrl runs March C- on all twelve macros at once: an ascending write of the background, then ascending read-and-invert twice, descending read-and-invert twice, and a final read. It runs once with an all-zero and once with an all-one background, 10,240 operations in all, one per cycle. It drives the command bus of every collar and never touches the functional ports.

.. list-table::
   :header-rows: 1

   * - Port of mbist_ctrl
     - Direction
     - Description
   * - clk, rst_n
     - in
     - core clock and core_reset_n
   * - bist_start
     - in
     - pulse from node 11, ignored while a test runs
   * - datapath_idle
     - in
     - from chip_control
   * - datapath_stop
     - out
     - drain: no new uplink cells, lookups, writes, matches or scrub steps
   * - bist_command[12][16:0]
     - out
     - one registered copy per macro, in the failure order below
   * - bist_fail[11:0]
     - in
     - sticky compare failures of the collars
   * - bist_running, bist_done, bist_passed, bist_failures[11:0]
     - out
     - status of node 11
   * - bist_restart
     - out
     - one-cycle pulse to chip_control at the end

The command bus has these fields: bit 0 bist_enable (A_BIST_EN), bit 1 bist_block (holds the functional A_MEN low), bit 2 men (A_BIST_MEN), bit 3 wen, bit 4 ren, bits 13:5 address, bit 14 value (the background bit of the word written or expected), bit 15 check, bit 16 clear. The failure and command order is banks 0 to 7, the connection table, descriptor memories 0 and 1, the reference count memory.

The sequencer computes the command into one central register, and a second register per macro copies it, so each copy can be placed beside its macro. Every macro therefore gets the same command in the same cycle, two cycles after the sequencer, and its collar registers it at the pins one cycle later. The twelve copies hold equal values, so synthesis must be told to keep them, or it merges them into one. The collar compares a checked read three cycles after it receives it, and its fail flag is visible one cycle after that.

The test runs as follows, counted in cycles of the sequencer. The pins see every step three cycles later, and every field moves through the same registers, so the guards hold at the pins.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Command
   * - Drain
     - until datapath_idle has been high for 32 cycles in a row
     - all zero, datapath_stop high
   * - Block
     - 2
     - bist_block, clear
   * - Enable
     - 2
     - bist_block, bist_enable
   * - March
     - 10,240
     - bist_block, bist_enable, men and one read or write, check on every read
   * - Flush
     - 12
     - bist_block, bist_enable. The failure flags are taken at the end.
   * - Disable
     - 5
     - bist_block
   * - Restart
     - 8
     - all zero. bist_restart in the first cycle, datapath_stop still high.

Around the rise of A_BIST_EN there are two cycles with neither enable on each side (the Block and Enable steps), and around its fall the 12 flush cycles and the first two disable cycles. The macro's rule asks for one. The Disable step lasts the guard plus the three pipeline cycles, so A_BIST_EN has been low at the pins for two cycles before the restart. The restart pulse makes chip_control pull datapath_reset_n low for 4 cycles and clear the uplink enables. The datapath stays stopped until that pulse is over, and then the walks initialize every control memory again. The uplinks stay off until the host enables them, after writing the table. The test takes about 10,300 cycles (86 us) after the drain. A core reset during the test clears every command register at once, and the walks after the reset rewrite the memories.

Failures are taken 12 cycles after the last operation. The last compare needs 7 (two command registers, the collar's pin register, the read, the compare and the fail register), so we keep 5 cycles of margin for the fail flags' long wires, which mbist_ctrl registers once. bist_passed is set when no bit of bist_failures is set.

Verification
------------

tests/unit/ring_tb.sv runs register_ring with reset_control, the real register blocks and a stub of the lookup unit's ring port. It sends frames through all 13 nodes and checks the 13-cycle delay, the header passed unchanged, every register of every node (read back, reset values, clearing writes, write-1-to-clear, injection decode, unlisted addresses), busy status with the table held up, error status before initialization and on a refused table access, back-to-back frames, and nodes that nobody serves. It asserts core_rst_n at 60 phases of a read and of a write handshake, and ring_rst_n in each of 68 cycles of a write, a read and a BIST start. It checks that a completed access returns its real data, that a write lands whole or not at all, that a BIST start is never repeated, that ring_out is 0 in reset, and that ring_out and table_request are never unknown after the power-up reset. The last check only bites in a four-state simulator, so the bench is also run in Icarus Verilog (``iverilog -g2012``).

tests/unit/mbist_tb.sv runs mbist_ctrl and chip_control with the twelve wrappers, their collars and the kit's SRAM models (with FUNCTIONAL defined), and a model of the two walks. It checks uplink_accept against the enables, init_done and both pool reserves, the 4-cycle datapath reset and the enable clear on a queue memory restart and at the end of BIST, a restart that waits for a read burst with the matcher held and the uplinks closed, the status bits, and the scan reset in test_mode. For BIST it checks the drain, including a start during a walk, the operation count, the guard cycles at every macro's pins by assertion, that no functional access reaches a macro during the test, failure detection with stuck data bits (bank 3 with the table, the reference count memory, and a fault that only the last read sees), and that a following run passes again.

.. list-table::
   :header-rows: 1

   * - Bench
     - Result
   * - ring_tb, Verilator
     - BENCH PASS, 295,020 checks, 3 s
   * - ring_tb, Icarus Verilog, four-state
     - BENCH PASS, 295,022 checks, 77 s
   * - mbist_tb, Verilator
     - BENCH PASS, 155 checks, under 1 s

Both build with ``verilator --binary --timing -Wno-fatal --timescale 1ns/1ps``. Lint with ``verilator --lint-only -Wall`` leaves two warnings on register_ring: unused write bits of node 12 (the register has gaps), and ring_reset_n used both as a reset and as the input of ring_running, which is intended.
