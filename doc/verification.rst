Cell switch verification
========================

The top-level testbench ``cell_switch_tb`` checks the chip ``cell_switch`` (instance ``dut``) through its pins alone, against the reference model of the forwarding rules. It configures the chip only over the register ring, never reaches inside the design and sets no parameter. Every expectation comes from the Cell switch interface document. The bench runs in Verilator (``--binary --timing``) and in the project's simulator, once for each entry of the plusargs list, and ends with ``BENCH PASS`` only when every check of the run has passed.

Testbench
---------

The bench has three files and the model.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - model/cell_switch_model.sv
     - Package ``cell_switch_model_pkg``: the reference model and the scoreboard (class ``switch_model``), the cell class and a small random generator of its own, so that every simulator draws the same traffic from one seed.
   * - tb/cell_switch_bench_pkg.sv
     - Stimulus items of the uplinks, ring frames, register numbers and the counter snapshot.
   * - tb/cell_switch_tb.sv
     - The top: clocks, pins, uplink drivers, downlink receivers, the ring master, monitors, the watchdog, and class ``bench_env`` with the checks and stimulus.
   * - tb/cell_switch_tests.svh
     - The runs, included into ``bench_env`` (the bench's include path is ``tb``).

The checks and the stimulus live in one class. Verilator inlines module-level tasks at every call, which grew the generated code to 14 MB and its compile past half an hour. Class methods are compiled once. Every pin is still written by a module process, because Verilator does not always propagate a write made inside a class task to the logic behind the pin (a reset written that way never reached the reset synchronizers). Class code sets requests and raises an event, and a module process drives the pins.

Clocks
  core_clk runs at the ``+period_ns`` that sign-off adds (8.333 ns otherwise), link_clk at 10 ns and ring_clk at 40 ns. Each is generated from whole picoseconds, so its period is exact, and each starts at a phase offset drawn from the seed. Only test=reset_ring slows core_clk to 16.67 ns for its last phase, and it changes the period at a clock edge.

Uplink drivers
  Nibbles change 2 ns after the rising edge of link_clk. ulN_ready is sampled on the falling edge, which stands for the decoder seeing it at the next rising edge. After ready is seen low the driver sends at most 16 more valid nibbles, and it sends none while ready has been low since reset, so nothing is lost to the disabled or initializing uplink. A run can make a driver ignore ready. Items are whole cells, cells cut after any number of nibbles, frames of several cells, and cells with idle cycles inside.

Downlink receivers
  Each samples on the rising edge of its own dlN_clk and assembles 128 nibbles from sof, in every run. A sof inside a cell, a nibble outside a cell, or valid falling inside a cell while hold has been low for more than four link cycles is an error. The only exception is a cell during which core_rst_n or link_rst_n has fallen, because those are the only two cuts that the interface allows. A queue memory restart or the end of a BIST may lose cells, but a cell that has started must leave whole. After dlN_hold rises at most 3 more valid nibbles may arrive. Data, valid and sof must change at least 1.0 ns after a rising edge of dlN_clk and settle 3.5 ns before the next, and dlN_clk must rise every 10 ns. These timing checks pause from a reset pin falling until 200 ns after it rises, because a reset changes the outputs at once.

Ring master
  Frames of 51 bits leave 5 ns after ring_clk rises, one idle bit apart, and replies are collected from ring_out on the falling edge. The echoed node, operation and address must match the frame sent, and a reply with status 10 or 11 must carry data 0. A single access is its frame followed by no-operation frames until the node is no longer busy. Batches of accesses are streamed, ordered round robin over the nodes, and each result is taken from the next frame to the same node. A frame can also be sent alone, leaving its result in the node for a later frame. Where one counter is read again and again, one frame a node is sent each time and its reply gives the value of the read before, which halves the ring time. A frame is stopped when ring_rst_n falls, and after ring_rst_n rises the first start bit is placed on the third rising edge, as the interface document requires.

Monitors
  ulN_ready must be low while the uplink is disabled, initializing, in BIST or in reset (30 ns after a reset pin falls). No downlink nibble may appear from power-up, or after a core reset, a BIST or a queue memory restart, until the table is written and the uplinks are enabled. Unknown values on ready or valid are errors.

Watchdog
  Every run ends after 4 ms of simulated time at the latest, twice the longest run (``+watchdog_us``), with ``BENCH FAIL``.

Reference model
---------------

The model is given the table entries, channel-to-beam maps and beam limits as the bench writes them over the ring, and every cell when its last nibble is sent. For each cell it gives the copies that must leave: one per beam of the mask, each with the entry's outgoing label zero-extended into bits 15:0, the beam number in bits 31:27, the reserved bits 26:16 and the payload unchanged. The bench puts the uplink number and a cell number into the reserved bits, so every copy names its cell.

A received copy must be for a beam that its channel's map holds, and it must be the oldest pending copy of its uplink and beam. For a beam that several channels serve, order is checked on each channel alone, since a copy held behind dlN_hold on one channel may leave after a later copy on another. Where copies may be dropped at a limit, the model lets the scoreboard skip them and counts them as missing.

Exact predictions are the uplink counters for partial, empty and uncorrectable drops, the cells counter when no limit is reached, channel counters (cells received), beam lengths (copies still pending), skips at a limit of 0 or on a beam no channel serves, the ECC counters with the scrubber off, and the table's corrected counter with the scrubber on when only the bench's own single errors are in the table. Where drops depend on timing the checks are conservation rules, exact once the traffic has drained.

- Every missing copy is a skip in its beam's counter.
- Every cell that lost all its copies is counted once, in limit, pool or partial.
- The cells counter equals the cells with a delivered copy, or that number plus the limit drops. The interface document does not say whether a cell dropped at the limit counts as accepted into the buffer, and the bench accepts both until it does.
- A beam length never exceeds its limit.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Review rows
   * - test=workload seed=1
     - Line rate on all four uplinks, unicast, every group of eight cells on a new permutation of the channels, so no channel is oversubscribed. The channels start after five cells with a backlog. Prints the throughput figure, then every counter exact.
     - R11
   * - test=multicast seed=2
     - Fan-outs of 1 to 16 with two beams on one channel (label and beam field of every copy), beam 5 on channels 0 and 1 while beam 1 from the same cells keeps channel 0 busy. With channel 1 held beam 5 must keep flowing through channel 0. Holds toggle at random. Limits 1023, so nothing may drop and the pool throttles the uplinks.
     - R3, R4, S1
   * - test=oversub seed=3
     - A limit of 0 (every copy skipped, exact), a beam with limit 3 that no channel serves (exactly three queued, the rest skipped, and exactly the first three leave once it gets a channel), and four uplinks at line rate into one channel with limits 8, 16 and 20. Lengths are read during the overload, and a write clears a skip counter.
     -
   * - test=backpressure seed=4
     - Random holds. Then the buffer fills while no channel serves any beam, so every accepted cell stays in it: 480 cells at line rate, 280 of them to beam 0, then single cells. Ready must be high with 492 cells held and low from the 493rd on (fewer than 12 of 504 free), every queue length must be exact with the buffer full (beam 0 above 256), and the 16 nibbles after ready falls are all taken. Then the decoder ignores ready: only cells sent after that may be lost, each as a whole cell counted as partial or pool, and beam 0 drains on all four channels. Last, the descriptor pool fills on beams no channel serves, with cells of NUM_BEAMS copies up to the last one that fits and then cells of one copy: ready must be high while 8 times NUM_BEAMS descriptors or more are free and low from the copy that leaves fewer (descriptor 913 of 1008 at 12 beams), every queue length exact, and cells sent past ready then are dropped whole and counted as pool. With fewer descriptors free than NUM_BEAMS, each uplink in turn then sends a cell of one copy while the other three send cells to every beam, whose lookups come back while the single cell is still arriving (the scrubber is off meanwhile). Each cell is decided on its own entry, so the single cell must be taken and the three others dropped as pool.
     -
   * - test=malformed seed=5
     - Per uplink, a sof inside a cell after 1, 8, 63, 88, 120 and 127 nibbles and at random points, short last cells of multi-cell frames, two cut cells in a row, empty masks, and idle cycles inside cells. Every good cell must arrive intact, partial and empty exact. Then the channel maps turned by one, two and three channels, so every beam leaves on every channel, and the four channels released together after a backlog, so they run in step and several queues release their heads in one cycle, all counters exact. A write clears the counter written, and every other uplink and channel counter reads back unchanged. Last, the descriptor pool is filled as in test=backpressure, and ready must fall with exactly the descriptor that leaves fewer than 8 times NUM_BEAMS free, so that none was lost.
     - R1
   * - test=ecc seed=6
     - Node 12 injection with the scrubber off. One bit in a table entry: 5 cells delivered, corrected counter exactly 5, the entry reads back corrected with bit 30. Two bits: 4 cells dropped and counted as uncorrectable, bit 31 on read-back, and cells flow after a rewrite. One bit in descriptor memory 0 and in the reference counts with the scrubber on: cells delivered, corrected counter moves. Two bits in each descriptor memory and in the reference counts in mid-traffic: queue memory restart (status bit 2, enables cleared, beam maps kept, initialization again), no copy on a wrong beam, no cell before the uplinks are enabled again, then traffic flows. For the reference counts every uplink sends one-cell frames at line rate to its own beam and channel, with limits of 1023, so every channel is inside a cell when the restart comes, and every cell that has started must still leave whole. Then single errors in 16 idle entries, scrubbed at interval 1 while all four uplinks send cells cut after their first word (a lookup about every other cycle): the corrected counter moves by exactly 16, every entry reads back as written without bit 30, and every cut cell is counted as partial. Sixteen ring reads of entries that none of these cells uses are taken between their lookups, and each must return its own entry. One entry is given a single error twice at interval 32: the two corrections are one pass of 512 steps apart (136.5 us, within 6 us). Last, every node 12 register is read back after a write to each of them in turn: only the register written changes, and the four uncorrectable counters, each holding a count, still hold them until their own write.
     - S3
   * - test=reset_link seed=7
     - Six link resets of 640 ns with every channel held and cells queued: one with uplink 0 one word short of a full cell, one just before a core_clk edge, others at random phases. Ready must fall within 30 ns and no downlink nibble may appear during the reset. Queued cells must all leave afterwards (at most 3 a channel may be lost in the downlink buffers), partial counts only cut cells, and status bit 3 is set by the resets and clears. It is cleared before them by a write that stays the access held in node 0 until the status is read again. Then nine pairs of link resets: the first empties the channel FIFOs with cells queued, and the second comes 19 to 27 core cycles after the first ends, so it cuts the first burst of every channel after 0 to 8 words. Each channel must then send three cells or more, and over the nine pairs a cell starts on every word of each channel FIFO. Then 22 link resets that each cut one cell on every uplink, 86 cuts in all. The first four cut a cell ended by a new frame's sof, with the reset in the next link cycle, so each counter must rise by 2. The next five make the late cuts after idle, each with one length (1, 2, 7, 8 and 9 nibbles) cut on all four uplinks, since a fault may sit in one receiver alone. The sweep follows, with cuts of 1 to 8, 12, 16, 20, 24 to 120 in steps of 8, and 127 nibbles, first after idle and then straight after a whole cell at line rate. The cuts of a reset end on one link edge and the reset falls 1 to 9 ns into the second link cycle after it. A late cut ends one edge later, so the reset falls in the first link cycle after the edge that sampled its last nibble, before the receiver has had another edge. A late cut of one nibble is then no more than its sof in the capture register. After ready rises every uplink sends a whole cell, which must arrive, and each partial counter must have risen by exactly one for its cut, or two for a cut behind a sof. The counters are read while those whole cells are sent, to save ring time. The whole cells ahead of the cuts go to beams that no channel serves until the end, so none of them sits in a downlink buffer at a reset, and all must then arrive, with the cells counter exact. Then thirteen pairs of link resets, the second falling 0 to 8 link cycles and a part of a cycle after the first rose (2 to 5 twice), each pair after a cell of 1 to 7 nibbles cut on every uplink, half of them behind a sof: each partial counter must rise by exactly 1, or 2 behind a sof, and a whole cell after each pair must arrive. Then eight pairs of a link reset and a core reset 0 to 12 link cycles after it, each pair with a short cell cut on every uplink, half of them behind a sof: after the core reset every partial counter must read 0. Last, in test mode with all three clock pins driven by one 40 ns clock, a copy for each channel is held behind dlN_hold, core_rst_n and link_rst_n fall together and rise in the same instant, and no nibble may leave afterwards, because every FIFO clear then follows the pads. Then a read of node 4 meets core_rst_n alone, which in test mode leaves its handshake open until the reset ends, so the next frame finds node 4 busy and its reply must carry data 0. The read must then end with status 01 and the cleared counter.
     - R2, S2
   * - test=reset_core seed=8 and seed=12
     - Core resets of 640 ns in mid-traffic at random phases, one with the assembler one word short. A table write in the first ring cycle after the reset ends must return status 11 and leave the entry empty, and work after initialization. An identity read in the first ring cycle after a reset must succeed. Registers read their reset values, no cell leaves until the table is written and the uplinks enabled. Ten core resets swept across the cycles of a ring read and a ring write: the read returns the identity or status 11, the write is done whole or not at all and touches no other register.
     - R6, R9, S4
   * - test=reset_ring seed=9
     - Ring latency of 13 cycles. Ten ring resets swept across a table write and an identity read while traffic runs, which must go on untouched. The first reply after each is status 01 with data 0, the frame on the third edge is taken, and the cut write is done whole or not at all, with entry 0 unchanged. Then all three resets together in mid-traffic: identity, cleared registers, an empty table, and no cell before configuration. Last, core_clk at half its rate (16.67 ns), so the core answers an access only after two ring cycles: reads of two registers with different values alternate on every node and each must return its own value, and on every uplink cells with a cell cut after one word between them must each get their own table entry.
     - R6, R9
   * - test=bist seed=10
     - BIST from node 11 in idle (the parallel test of all twelve macros, between the lines ``FIGURE bist_start_ns`` and ``FIGURE bist_end_ns``) and in mid-traffic: running seen on node 11 (in mid-traffic also in the chip status), ready low, passed with no failing macro, enables cleared, initialization again, and traffic exact once the table is rewritten. Before the idle test an enable write goes to node 0 alone, with no frame to fetch its result, and node 0 sees no frame until the test has ended: the enables must still read 0 after it. Before the idle test a single error is armed in node 12 for a queue memory drawn from the seed (descriptor memory 0 at seed 10), and before the mid-traffic test one for the table, with the scrubber off. BIST uses no functional port, so the injection must be taken by the first write after the test, which is the initialization walk's write of word 0 (Lookup and assembly, section Init walk). The inject register must then read as written with bit 31 clear. Table entry 0 must read 0x40000000 (the empty entry, corrected) and entries 1, 2, 255 and 511 must read 0, and the table's corrected counter must rise by exactly one for that read. The queue memory's word is found by the scrubber at interval 1, and its corrected counter must rise by exactly one.
     - R5
   * - test=broadcast seed=11
     - Line-rate broadcast of alternating-bit payload (words of 0xAA and 0x55) from all four uplinks to every beam, limits 32, between the lines ``FIGURE broadcast_start_ns`` and ``FIGURE broadcast_end_ns``. Every uplink must keep line rate, and every copy and skip is accounted for. Afterwards the descriptor pool is filled as in test=backpressure: every descriptor must be back in it.
     -

The two power virus halves are the idle part of test=bist and test=broadcast.

Throughput measurement
----------------------

In test=workload the bench records the time of the first nibble of every cell on each uplink and the sof time of every cell on each channel. For an uplink the mean interval is taken from its fifth cell to its last, and for a channel over the cells that start from three cell times after the holds are released until the last uplink cell has been sent. Each mean is (last time minus first time) divided by the number of intervals and by the core_clk period. The largest of the eight means, rounded up, is printed as ``FIGURE cell_interval_cycles N`` and must be at most 154. At line rate every port gives 153.6 cycles.

Results
-------

These are the runs made in Verilator by the sign-off's bench check against the RTL of commit 68884e8 (NUM_BEAMS 12), with the kit's SRAM, pad and cell models, at commit a75602f of the bench, three runs at a time (sign-off run 35). The machine was busy with the sign-off runs of the layout, so the run times say more about the load than about the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Checks
   * - test=workload seed=1
     - pass, FIGURE cell_interval_cycles 154 (153.61 on every uplink and channel)
     - 331 us
     - 130
   * - test=multicast seed=2
     - pass
     - 425 us
     - 146
   * - test=oversub seed=3
     - pass
     - 499 us
     - 216
   * - test=backpressure seed=4
     - pass, ready fell with cell 493 of 504 and with descriptor 913 of 1008, beam 0 held 301 copies with the buffer full, 9 cells dropped as pool past ready
     - 1482 us
     - 704
   * - test=malformed seed=5
     - pass
     - 775 us
     - 415
   * - test=ecc seed=6
     - pass, no channel cut at the restart of the reference count memory, 16 single errors scrubbed under lookups in 41.8 us, one entry scrubbed again after 134.6 us (136.5 us expected)
     - 2132 us
     - 1052
   * - test=reset_link seed=7
     - pass, 86 cut cells each counted once as partial (16 of them behind a sof that ended a cell, counted as two), every partial counter rising by 1 or 2 over the thirteen pairs of link resets, every partial counter 0 after the eight core resets that follow link resets, one busy reply of node 4 across the core reset in test mode
     - 1728 us
     - 924
   * - test=reset_core seed=8
     - pass (5 of the 10 cut accesses ended well, 5 failed)
     - 887 us
     - 391
   * - test=reset_ring seed=9
     - pass (2 of the 5 cut table writes done)
     - 1110 us
     - 573
   * - test=bist seed=10
     - pass, both injections taken by the walk's first write after BIST, BIST takes 95.4 us in idle and 92.8 us in mid-traffic
     - 848 us
     - 396
   * - test=broadcast seed=11
     - pass
     - 580 us
     - 235
   * - test=reset_core seed=12
     - pass
     - 880 us
     - 391

The twelve runs took 105 s together in sign-off run 35, beside the layout's ECO stages, and 29.6 s on a quiet machine before the checks of the last three RTL changes were added. Seeds 21 to 36 of test=reset_link also pass.

The checks of the restart cut, the partial count at a link reset and the injection across BIST were written against the RTL of commit b192bf2, on which three runs failed. The RTL was then mended (commit ce7b7ac), and these are the lines that the runs gave before it:

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Lines reported
   * - test=ecc seed=6
     - A channel sends its cells back to back, with valid high on every nibble, and every cell leaves as a one-cell frame (Downlink ports). Cuts come only from core_rst_n and link_rst_n (Reset behaviour).
     - ``dl1_valid fell inside a cell after 112 of 128 nibbles while hold is low``, the same for dl2, at the restart of the reference count memory
   * - test=reset_link seed=7
     - A cell being received when link_rst_n is asserted counts as partial (Forwarding rules).
     - ``uplink 0 partial counter rose by 0 for a cell cut by link_rst_n after 1 of 128 nibbles with the uplink idle before it, expected 1``, the same for cells cut after 2 to 7 nibbles with the uplink idle, and after 1 to 8 and 12 nibbles straight after a whole cell
   * - test=bist seed=10
     - The next write to the armed memory stores the flipped word, and bit 31 then clears (Register map, node 12).
     - ``corrected counter of memory 1 moved by 0 in a scrub pass after memory BIST with bit 29 armed, expected 1``, ``table entry 0 reads 00000000 after memory BIST with bit 20 of the table armed, expected 40000000``, ``table corrected counter moved by 0 for one read of entry 0, expected 1``

With seeds 21 and 22 the same three runs failed in the same way on that RTL, and the twelve runs gave the same verdicts and lines in the project's simulator. An earlier state of the RTL also set status bit 3 after a core reset alone, which test=reset_core caught. Before the RTL was ready the bench was brought up against a behavioural model of the pins kept outside the repository, with ten seeded faults (label and beam rewrite, hold delay, order, ready threshold, partial, skip and ECC counters, the table access before initialization, the end of BIST), each of which failed its run.

The late cuts of test=reset_link, where link_rst_n falls in the first link cycle after the edge that sampled a cell's last nibble, are made on every uplink for cells of 1, 2, 7, 8 and 9 nibbles. On a copy of the RTL in which only uplink 0's receiver takes its record of a cut cell in every link cycle except the first of a stop (the condition of ``cut_candidate`` inverted in gen_uplink[0] alone), test=reset_link fails at seeds 7 and 21 to 36, at seed 7 with this line:

``uplink 0 partial counter rose by 0 for a cell cut by link_rst_n after 1 of 128 nibbles with the uplink idle before it, link_rst_n falling 4.282 ns after the edge that sampled its last nibble, expected 1``

Two more checks of test=reset_link were written against the receiver of commit ce7b7ac, which failed them. The first four resets of the cut sweep each end a short cell on every uplink with a new frame's sof, and link_rst_n falls in the next link cycle. Over the four uplinks the ended cells are 1 to 7 nibbles (each length at least once, and every uplink two of them), 8, 9, 15, 16, 17, 64 and 127 nibbles, and each counter must rise by 2. Then eight pairs of resets cut a cell of 2 to 8 nibbles on every uplink, on half of them behind a sof that ended it, and core_rst_n falls 0, 1, 2, 3, 4, 5, 6 and 12 link cycles after link_rst_n rises. After the core reset nothing is sent, and every partial counter must read 0. At seed 7 that receiver gave 21 errors, such as:

``uplink 0 partial counter rose by 1 for a cell ended by a sof after 1 of 128 nibbles, its new frame cut after the sof alone, link_rst_n falling 7.240 ns after the edge that sampled its last nibble, expected 2``

``uplink 1 partial counter reads 1 after a core reset 0 link cycles after a link reset, which cut the sof of a new frame that had ended a cell of 8 nibbles, expected 0``

The first failed for every length from 1 to 7 on all four uplinks and the second at 0 to 2 cycles on every uplink, and at 0 to 3 cycles with seeds 21 to 24. The receiver of commit 55f81e5 passes them, with the other eleven runs.

The pairs of link resets were written against the receiver of commit 55f81e5, which took the second link reset for a core reset and dropped the first one's records. Seeds 7 and 21 to 24 failed at d = 2 to 5 (every seed at 3 and 4, and at 2 and 5 depending on the part of a cycle), always with a rise of 0, such as:

``uplink 0 partial counter rose by 0 for a cell of 1 nibble cut by a link reset, a second link reset 4 link cycles and 7.459 ns after it, expected 1``

The receiver of commit 68884e8 passes them at the same seeds.

The sign-off's coverage check over the twelve runs gives 99.1% of the RTL's lines and 98.4% of its branches (run 35). The points left are mostly BIST compare failures (the macro models cannot be made to fail from the pins) and a few collisions of the scrubber with functional writes.

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic. This bench catches 30 of 30 and 19 of 20 on the default draw of the present RTL (commit 68884e8, bench at commit a75602f, sign-off run 35), against bars of 26 and 14. The survivor is the start word that meets a partial cell, on uplink 3, listed below. With the late cuts on one uplink each, the draw left a second survivor in control logic, the condition on which uplink 0's receiver notes a cut cell inverted, which the late cut of one nibble on every uplink now catches. On the RTL before the clock gates this bench's forerunner caught 26 of 30 and 20 of 20 on the draw of seed 3. A stuck bit in the matcher's choice between two channels for one beam, in that earlier draw only, is still not caught, for the reason given under Not covered. The table lists the mutants that needed the checks above, with the run that catches each, and the reason for each that still survives.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by, or why not
   * - A ring node that closes its handshake one ring cycle after the access starts
     - test=reset_ring, where with the slow core the reply is that of the access before
   * - An assembler that asks for a new lookup before the last result is back
     - test=reset_ring, where with the slow core the cell after a cell cut after one word gets the cut cell's entry
   * - A stuck bit of the scrubber's interval timer
     - test=ecc, where the scrub pass is far shorter than 512 steps of the interval
   * - A cell reserve of 8 in place of 12
     - test=backpressure, where ready is still high with 493 cells held
   * - A scrub write-back taken in a cycle that a lookup has
     - test=ecc, where an entry reads back with bit 30 and is counted again
   * - A scrub write-back of zero in place of the corrected word
     - test=ecc, where the scrubbed entries read 0
   * - Node 12 counter clears and the second injected bit decoded on other addresses
     - test=ecc, in the write sweep of node 12
   * - Node 0 repeating its held access
     - test=bist, where the enable write is repeated over the end of the idle test
   * - dl2_clk not inverted
     - every run with traffic, where data changes on the rising edge of dl2_clk
   * - A stuck bit of the matcher's grant word for one channel and beam
     - test=malformed, once the turned maps put that beam on that channel
   * - Two queue heads released at once for one free-list push
     - test=malformed, where one descriptor is missing at the pool fill after the channels ran in step
   * - The test-mode input of the core-side FIFO clear stuck at 1
     - test=reset_link, where in test mode the copies held in the channel buffers are not cleared and leave after the resets
   * - Lookup results of uplink 0 taken as the results of ring reads of the table
     - test=ecc, where a ring read among the lookups returns an uplink's entry
   * - The clear of descriptor memory 0's uncorrectable counter decoded on address 7
     - test=ecc, in the write sweep of node 12, once the double error in that memory has given the counter a count
   * - Uplink 2's partial counter cleared by writes to its other addresses and not by its own
     - test=malformed, where the partial counter reads 0 after the write to the empty counter
   * - The write-1-to-clear of the chip status taken in every cycle after the write while node 0 holds it, and not in the access itself
     - test=reset_link, where status bit 3 reads 0 after the link resets
   * - Node 4 sending all ones in a busy reply
     - test=reset_link, where the read across the core reset in test mode gets a busy reply of data 0xFFFFFFFF and status 11
   * - An assembler that decides its cell on the copy count of the latest lookup, not on its own entry's
     - test=backpressure, where uplink 3's single cell is dropped as pool
   * - Bit 8 of beam 0's queue length stuck at 0
     - test=backpressure, where beam 0 reads 256 short with the buffer full
   * - An uplink's captured sof never reset
     - Survives. The captured sof is used only together with the captured valid, which is reset, so no pin sequence can show it.
   * - A start word that meets a partial cell, not counted as partial
     - Survives. The receiver always puts an abort word between a cut cell and the next start word, and at a link reset the assembler discards the words left in the FIFO, so it meets a start word on a partial cell only when a complete cell has kept it from popping for the whole reset, which no run reaches.
   * - Node 9's access done never reset
     - Survives. The ring node uses done only while it serves an access, and it starts to serve in the cycle that loads done again (done is the request of the cycle before), so the value that done keeps over a reset is never used.
   * - An assembler's entry error never reset
     - Survives. It is read only for a cell whose lookup result is known, and that flag is reset and is only set together with a fresh entry error.
   * - The FIFO clear with link_rst_n stuck at 1, so that no FIFO pointer is ever cleared
     - Survives. While either side of a FIFO is in reset its writer takes nothing and its reader follows the write pointer, and every clock must run while its reset is held (in test mode core_clk clocks both sides). Every FIFO is therefore empty when the resets end, and the clear only decides where the next words are stored.
   * - Bit 4 of bank 2's BIST address inverted at the macro
     - Survives. BIST writes one value into every word and reads every word back through the same inverted address, so it still passes. Functional accesses use the other address pins, and every cell is written whole before it is read.

Not covered
-----------

Gate-level runs were not made here. Scan, the scan clock and capture timing are not a bench matter. The decoder ignoring ready is tried only with a full buffer and with the descriptors short, and an overflow of the uplink FIFO itself is never reached. A link reset is swept over the cycles of a channel's burst into its FIFO (nine offsets), but not over every cycle of an uplink's transfer, only over six phases a run, and the ring resets over ten. NUM_BEAMS other than the default is read from the identity register and used, but only the default 12 was run. test_mode is set only in the last part of test=reset_link. The share of the copies that each channel takes of a beam that several channels serve is not checked, because the Cell switch interface asks only that each copy leaves on exactly one of them. The core clock is slowed to half its rate in test=reset_ring only. At 40 MHz an uplink at line rate already loses cells, which the interface does not cover, so the run stays at 60 MHz.

The partial count at a link reset is swept over 25 of the 127 cell lengths (1 to 8, 12, 16, 20, then every eighth length up to 120, and 127), because every length, after idle and after a whole cell, would take about 0.8 ms of simulated time in place of 0.23 ms. The reset falls at a random point of the second link cycle after the last nibble, or of the first for the late cuts, not at every phase of the uplink's word. Late cuts are made after idle only. Straight after a whole cell, the interface lets that cell be dropped and counted as partial too when its last nibble was sampled less than 3 link_clk cycles before link_rst_n fell (Reset behaviour). With a late cut of one nibble the reset falls 11 to 19 ns after that cell's last nibble. A trial of this case at seed 24 had the whole cell dropped at 14.4 ns, and the partial counter rose by two. After the sweep's cut of one nibble the reset falls 21 to 29 ns after the whole cell, which is also inside the 3 cycles. The bench still expects that cell to arrive and the counter to rise by one, which the present RTL meets with seeds 7 and 21 to 36, although the interface does not require it. A queue memory restart is made with every channel inside a cell only for the reference count memory, and the descriptor memories are restarted under mixed traffic.

The Cell switch interface does not give the order of the initialization walk, so the table entry that takes an injection armed across BIST is taken from Lookup and assembly, section Init walk (word 0 first). Nor does it say that the scrubber reads the queue memories, or when a queue memory word is read at all. The bench therefore finds a single error in a queue memory with the scrubber at interval 1, as test=ecc already does, and one queue memory is armed in each run (descriptor memory 0 at seed 10, the reference counts at seed 21, descriptor memory 1 at seed 22).
