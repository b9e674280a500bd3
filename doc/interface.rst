Cell switch interface
=====================

The cell switch takes cells from four uplink ports, stores each cell once in a shared buffer of 512 cells, queues one descriptor per destination beam and sends the cells out on four downlink channels. This document gives what is seen at the pins and in the registers. It is the reference for the testbench and for every unit that faces a port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - core_clk
     - in
     - Core clock, 120 MHz (8.333 ns). Also the scan clock in test mode (25 MHz).
   * - link_clk
     - in
     - Link clock from the decoder, 100 MHz. Every uplink is captured and every downlink launched on its rising edge.
   * - ring_clk
     - in
     - Register ring clock, 25 MHz.
   * - core_rst_n
     - in
     - Core reset, active low, asynchronous assertion.
   * - link_rst_n
     - in
     - Link reset (all four uplinks and all four downlinks), active low.
   * - ring_rst_n
     - in
     - Ring reset, active low.
   * - test_mode
     - in
     - Static. 0 in operation. 1 switches every clock tree to core_clk and bypasses the reset synchronizers.
   * - scan_en
     - in
     - Scan shift enable, used only with test_mode at 1. Tie to 0 in operation.

The three clocks are asynchronous to each other. Every clock must run while its own reset is asserted.

Each reset must be held low for at least 16 ring_clk cycles (640 ns). That covers the two-stage synchronizers of every domain and two full handshakes of the slowest domain, so every crossing of the chip sees the reset. At power-up all three resets must be low together for that time. A reset may be asserted alone at any time, also in mid-traffic. Its effects are listed in `Reset behaviour`_.

Uplink ports
------------

There are four uplinks, ul0 to ul3. Each has these pins, all timed to the rising edge of link_clk.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ulN_data[3:0]
     - in
     - Nibble of the frame, most significant nibble of each byte first.
   * - ulN_valid
     - in
     - The nibble on ulN_data is valid.
   * - ulN_sof
     - in
     - Start of frame, with the first valid nibble of a frame.
   * - ulN_ready
     - out
     - The switch can take more nibbles.

A nibble is taken on each rising edge of link_clk with ulN_valid high. Inside a frame, ulN_valid may be low for any number of cycles, so a frame ends only where the next one starts. A frame is one or more cells of 64 bytes (128 nibbles). The first byte of a cell goes first, and the high nibble of each byte goes before the low one.

ulN_ready is an advisory flow-control output. After the first rising edge of link_clk at which the decoder sees ulN_ready low, it may send at most 16 more valid nibbles. The switch takes them. Nibbles sent beyond that may be lost, and a lost nibble shows up as a partial cell. ulN_ready is low while the uplink is disabled, while the control memories are being initialized, while memory BIST runs, during a core or link reset, and while the buffer or the descriptor pool is nearly full (fewer than 12 free cells, or fewer than 8 times NUM_BEAMS free descriptors). It is never low because of queueing inside the switch. The buffer holds at most 504 cells and the pool at most 1020 - NUM_BEAMS descriptors in use (1004 at 16 beams), because each linked list inside keeps one entry at its tail (eight cell free lists, one queue per beam and four descriptor free lists). The free counts above are of those.

After a link reset, ulN_ready rises at most 9 link_clk cycles after link_rst_n rises, unless another of the reasons above holds it low. It is launched high at the latest on the ninth rising edge of link_clk after that rise. Until it rises the uplink takes no nibble. A frame whose sof is sent earlier is discarded whole, and a sof sent in the first cycle in which ulN_ready shows high is taken. If flow control alone holds ulN_ready low at that point, the uplink still opens within those 9 cycles, and the rule of 16 nibbles above applies. After a core reset, ulN_ready rises only once initialization has ended and the uplink has been enabled again.

Valid nibbles that arrive while ulN_ready is low for any reason other than flow control (disabled, initialization, BIST, reset) are discarded. A nibble discarded this way ends its frame, and the switch takes nothing more of that frame up to the next sof. A closure in which no nibble arrives does not end a frame, unless it is a core or link reset.

Downlink ports
--------------

There are four downlink channels, dl0 to dl3.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - dlN_clk
     - out
     - Forwarded clock, link_clk inverted. Data is captured on its rising edge.
   * - dlN_data[3:0]
     - out
     - Nibble, in the uplink's order.
   * - dlN_valid
     - out
     - The nibble is valid.
   * - dlN_sof
     - out
     - First nibble of a cell. Every cell leaves as a one-cell frame.
   * - dlN_hold
     - in
     - Asynchronous. While high, the channel stops sending.

A channel sends its cells back to back, with valid high on every nibble, while it has cells and dlN_hold is low. dlN_valid falls at most 3 link_clk cycles after dlN_hold rises at the pin, possibly inside a cell. The channel goes on with the next nibble of the same cell once dlN_hold is low again. Only core_rst_n and link_rst_n can cut a cell that a channel has begun. A queue memory restart or the end of memory BIST can lose cells that wait in the switch, but never one that has started on a downlink. At the receiver, data changes at least 1.0 ns after and is stable at least 3.5 ns before each rising edge of dlN_clk.

Cell format
-----------

A cell is 64 bytes. The first 4 bytes are the header, read as one big-endian 32-bit word.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - On the uplink
     - On the downlink
   * - 31:27
     - beam
     - ignored
     - destination beam of this copy
   * - 26:16
     - reserved
     - any value
     - passed unchanged
   * - 15:0
     - label
     - bits 8:0 select the connection table entry, the rest are ignored
     - the entry's outgoing label, zero-extended

The other 60 bytes are payload and pass unchanged. When a cell goes to several beams on one channel, the copies differ only in the beam field.

Forwarding rules
----------------

Each cell is looked up in the connection table by label bits 8:0. The entry gives a beam mask of NUM_BEAMS bits and an outgoing label of 26 - NUM_BEAMS bits (10 bits at 16 beams). The cell is sent once to every beam in the mask, on one channel that serves that beam. The channel-to-beam map gives, for each channel, the beams that it may serve. A beam may be served by several channels, and each copy then leaves on exactly one of them. A beam that no channel serves keeps its cells queued.

A cell is dropped and counted in the uplink's counters in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - A sof arrives inside a cell, which includes a short last cell of the previous frame. The partial cell is dropped.
     - partial
   * - The uplink buffer overflowed because the decoder ignored ulN_ready. The cell being received is dropped.
     - partial
   * - link_rst_n is asserted while a cell is being received.
     - partial
   * - The table entry has an empty beam mask.
     - empty
   * - The table entry has an uncorrectable ECC error.
     - uncorrectable
   * - No buffer cell or not enough descriptors are free.
     - pool
   * - Every destination beam's queue is at its limit.
     - limit

A destination beam whose queue is at its configured limit is skipped, and the skip is counted in that beam's counter. The cell still goes to the other beams.

Cells of one uplink to one beam leave each channel in the order in which they arrived. Across channels, between uplinks and between beams, the order is free.

Register ring
-------------

The registers are reached over a serial ring on ring_clk. ring_in is sampled and ring_out launched on the rising edge of ring_clk. The ring passes through 13 nodes, each adding one ring_clk cycle of delay, so a bit sent on ring_in comes back on ring_out 13 cycles later. While no frame is sent, ring_in must be 0.

A frame is 51 bits, sent first bit first:

.. list-table::
   :header-rows: 1

   * - Bits, in order
     - Field
     - Description
   * - 1
     - start
     - Always 1.
   * - 4
     - node
     - Node number, most significant bit first.
   * - 2
     - op
     - 00 no operation, 01 read, 10 write, 11 no operation.
   * - 10
     - address
     - Register address, most significant bit first.
   * - 32
     - data
     - Write data on the way in. On the way out, the result of this node's previous access.
   * - 2
     - status
     - 00 on the way in. On the way out, see below.

Two frames must be at least one idle bit apart. The node that matches the node field replaces the data and status fields as the frame passes. It starts the frame's read or write after the last bit and keeps the result for the next frame that reaches it. A read therefore takes two frames to the same node: the read itself and any frame after it, usually a no-operation, which brings back the data. A node holds one access at a time.

.. list-table::
   :header-rows: 1

   * - Status out
     - Meaning
   * - 00
     - No node matched.
   * - 01
     - The previous access ended well. For a read, data is its value. For a write, data is 0. This frame's operation was taken.
   * - 10
     - Busy. The previous access has not ended. Data is 0, and this frame's operation was dropped.
   * - 11
     - The previous access failed (its target was in reset, or it touched a control memory before initialization ended). Data is 0. This frame's operation was taken.

After ring_rst_n the first reply of every node is status 01 with data 0. The ring takes its first start bit on the third rising edge of ring_clk after ring_rst_n rises. ring_in must be 0 on the first two rising edges of ring_clk after ring_rst_n rises, because a frame begun on either of them would be read from one of its later 1 bits. A frame cut by ring_rst_n is not continued: ring_in must stay 0 until a new frame starts. Data and status leave most significant bit first. A write to a read-only register, or to an address that is not listed, is taken and ignored, and a read of an unlisted address returns 0.

Register map
------------

Counters are 16 bits, count up, wrap, and are cleared by a core reset or by any write. Unused bits read 0.

Node 0: chip

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - identity
     - R
     - 0x4353 in bits 31:16, NUM_BEAMS in bits 7:0.
   * - 0x001
     - control
     - RW
     - Bits 3:0 uplink enable, one per uplink. Cleared by a core reset and at the end of memory BIST or of a queue memory restart.
   * - 0x002
     - status
     - R, W1C
     - Bit 0 initialization done. Bit 1 memory BIST running. Bit 2 queue memory restart happened (sticky, write 1 to clear). Bit 3 link reset seen by the core (sticky, write 1 to clear). Bit 3 is set in every cycle in which the core, out of reset, sees link_rst_n asserted, so a write of 1 does not clear it while link_rst_n is low. The core sees link_rst_n from 2 core cycles after it falls until 2 link cycles and then 2 core cycles after it rises, and it is out of reset from 5 core cycles after core_rst_n rises. Each synchronizer that resolves late adds a cycle. A core reset alone therefore leaves bit 3 clear. After power-up bit 3 is set if link_rst_n rose 4 core cycles or more after core_rst_n and clear if it rose 3 core cycles or more before. In between it can be either.

Nodes 1 to 4: uplinks 0 to 3

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - cells
     - R, W clears
     - Cells accepted into the buffer.
   * - 0x001
     - partial
     - R, W clears
     - Partial cells dropped.
   * - 0x002
     - empty
     - R, W clears
     - Cells dropped for an empty beam mask.
   * - 0x003
     - uncorrectable
     - R, W clears
     - Cells dropped for an uncorrectable table entry.
   * - 0x004
     - pool
     - R, W clears
     - Cells dropped for lack of free cells or descriptors.
   * - 0x005
     - limit
     - R, W clears
     - Cells dropped because every destination was at its limit.

Nodes 5 to 8: channels 0 to 3

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - beam map
     - RW
     - Bit b set: this channel may serve beam b. Cleared by a core reset.
   * - 0x001
     - cells
     - R, W clears
     - Cells sent by this channel.

Node 9: beam queues

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000 + b
     - limit
     - RW
     - Queue limit of beam b in descriptors, 10 bits. Reset value 64. A limit of 0 skips every cell to that beam.
   * - 0x040 + b
     - length
     - R
     - Descriptors queued for beam b.
   * - 0x080 + b
     - skips
     - R, W clears
     - Copies of cells skipped because beam b was at its limit.

Node 10: connection table

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000 to 0x1FF
     - entry
     - RW
     - Bits NUM_BEAMS-1:0 beam mask, bits 25:NUM_BEAMS outgoing label. A read returns the corrected entry, with bit 30 set if a single error was corrected and bit 31 set if the entry is uncorrectable. A write stores the entry with fresh check bits.

Node 11: memory BIST

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - start
     - W
     - Write 1 to bit 0 to start the test of all twelve macros. Reads 0.
   * - 0x001
     - status
     - R
     - Bit 0 running, bit 1 done since the last start, bit 2 passed (every macro).
   * - 0x002
     - failures
     - R
     - One bit per macro that failed: bits 7:0 the buffer banks 0 to 7, bit 8 the connection table, bits 9 and 10 the descriptor memories 0 and 1, bit 11 the reference count memory.

Node 12: memory errors

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - inject
     - RW
     - Bits 1:0 memory (0 connection table, 1 descriptor memory 0, 2 descriptor memory 1, 3 reference count memory). Bits 12:8 first bit to flip. Bits 20:16 second bit to flip. Bit 24 flip two bits (else one). Bit 31 armed. The next write to that memory stores its word with those bits inverted, and bit 31 then clears.
   * - 0x001 to 0x004
     - corrected
     - R, W clears
     - Single errors corrected, one counter per memory in the order above.
   * - 0x005 to 0x008
     - uncorrectable
     - R, W clears
     - Uncorrectable errors found, one counter per memory.
   * - 0x009
     - scrub
     - RW
     - Bit 0 scrubber enable (reset value 1). Bits 15:4 interval in core cycles between scrub steps (reset value 64).

Access rules
------------

Ring accesses to node 10 return status 11 until initialization has ended. Accesses to any node whose core side is in reset return status 11.

In test mode the reset synchronizers are bypassed, and a node's core side then holds an access that reaches it during a core reset until the reset ends. Frames in between find the node busy. The access is then carried out on the cleared registers and returns status 01.

Where several requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Four uplinks, the scrubber and a ring access on the connection table in one cycle
     - The table takes one access a cycle. Uplinks are served round robin ahead of the ring access, and the scrubber only when nobody else asks. No requester waits more than 6 cycles.
   * - A ring write to a table entry while a lookup of it is in flight
     - The order is free. The lookup returns either the old or the new entry, never a mix.
   * - Scrubber write-back against a functional write to the same word
     - The scrubber's read, correction and write-back behave as one locked sequence. A write to the word between the read and the write-back cancels the write-back, so the functional write is never lost.
   * - Enqueue and dequeue of one beam in the same cycle
     - Both take effect. The queue length is exact.
   * - Two channels and one bank in one slot
     - One burst per bank per slot. The other channel is served in a later slot.
   * - Two channels and one cell (multicast)
     - The copies are read in different slots. The cell is freed after its last copy has been read.
   * - A write and a read of one bank
     - Never in the same slot. The cell written is enqueued only after its write has ended.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core_rst_n
     - Clears the queues, the matcher, the cell assemblers, every register of nodes 0 to 12 that is not an open handshake, the uplink enables, the beam map and the limits. Every cell in the switch is lost. ulN_ready falls at once. After the reset, every word of the four control memories is initialized (about 520 core cycles). The table is then empty and the uplinks stay disabled until enabled over the ring.
   * - link_rst_n
     - Ends the frame of every uplink receiver and clears the downlink serializers. Partial cells are dropped and counted, each once, including a cell of which only the first nibbles were taken. A sof taken just before the reset begins such a cell, so a sof that ends a short cell in the last link cycles before link_rst_n falls counts two partial cells. A cell whose last nibble was sampled less than 3 link_clk cycles before link_rst_n fell can still be crossing to the core, and it is then dropped and counted as partial too. Cells in the downlink buffers are lost. Queued cells stay queued, and no channel is served until the reset has ended. ulN_ready falls at once.
   * - ring_rst_n
     - Clears the ring nodes. A ring access in flight is abandoned on the ring side. Its core side completes or is dropped whole.

An access in the first cycle after a reset ends is handled normally. For an uplink a link reset ends when ulN_ready rises. When several resets are asserted together, the effects add up. A core reset also clears the partial counts of a link reset that ended just before it, so no cell cut before a core reset is counted after it. A second link reset that begins before ulN_ready has risen again takes no nibble, so the cells cut by the first are still counted, each once.
