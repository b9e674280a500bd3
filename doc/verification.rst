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
  core_clk runs at the ``+period_ns`` that sign-off adds (8.333 ns otherwise), link_clk at 10 ns and ring_clk at 40 ns. Each is generated from whole picoseconds, so its period is exact, and each starts at a phase offset drawn from the seed.

Uplink drivers
  Nibbles change 2 ns after the rising edge of link_clk. ulN_ready is sampled on the falling edge, which stands for the decoder seeing it at the next rising edge. After ready is seen low the driver sends at most 16 more valid nibbles, and it sends none while ready has been low since reset, so nothing is lost to the disabled or initializing uplink. A run can make a driver ignore ready. Items are whole cells, cells cut after any number of nibbles, frames of several cells, and cells with idle cycles inside.

Downlink receivers
  Each samples on the rising edge of its own dlN_clk and assembles 128 nibbles from sof. A sof inside a cell, a nibble outside a cell, or valid falling inside a cell while hold has been low for more than four link cycles is an error, except in the window of a reset. After dlN_hold rises at most 3 more valid nibbles may arrive.

Ring master
  Frames of 51 bits leave 5 ns after ring_clk rises, one idle bit apart, and replies are collected from ring_out on the falling edge. The echoed node, operation and address must match the frame sent. A single access is its frame followed by no-operation frames until the node is no longer busy. Batches of accesses are streamed, ordered round robin over the nodes, and each result is taken from the next frame to the same node. A frame is stopped when ring_rst_n falls, and after ring_rst_n rises the first start bit is placed on the third rising edge, as the interface document requires.

Monitors
  ulN_ready must be low while the uplink is disabled, initializing, in BIST or in reset (30 ns after a reset pin falls). No downlink nibble may appear from power-up, or after a core reset, a BIST or a queue memory restart, until the table is written and the uplinks are enabled. Unknown values on ready or valid are errors.

Watchdog
  Every run ends after 2.5 ms of simulated time at the latest, twice the longest run (``+watchdog_us``), with ``BENCH FAIL``.

Reference model
---------------

The model is given the table entries, channel-to-beam maps and beam limits as the bench writes them over the ring, and every cell when its last nibble is sent. For each cell it gives the copies that must leave: one per beam of the mask, each with the entry's outgoing label zero-extended into bits 15:0, the beam number in bits 31:27, the reserved bits 26:16 and the payload unchanged. The bench puts the uplink number and a cell number into the reserved bits, so every copy names its cell.

A received copy must be for a beam that its channel's map holds, and it must be the oldest pending copy of its uplink and beam. For a beam that several channels serve, order is checked on each channel alone, since a copy held behind dlN_hold on one channel may leave after a later copy on another. Where copies may be dropped at a limit, the model lets the scoreboard skip them and counts them as missing.

Exact predictions are the uplink counters for partial, empty and uncorrectable drops, the cells counter when no limit is reached, channel counters (cells received), beam lengths (copies still pending), skips at a limit of 0 or on a beam no channel serves, and the ECC counters with the scrubber off. Where drops depend on timing the checks are conservation rules, exact once the traffic has drained.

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
     - Random holds. All channels held until the buffer is full: ready must stay high while 12 or more cells are free, and the 16 nibbles after it falls are all taken. Then the decoder ignores ready: only cells sent after that may be lost, each as a whole cell counted as partial or pool. Last, sixteen copies a cell onto beams no channel serves: ready must stay high while 8 times NUM_BEAMS descriptors or more are free, and cells sent past ready then are dropped whole and counted as pool.
     -
   * - test=malformed seed=5
     - Per uplink, a sof inside a cell after 1, 8, 63, 88, 120 and 127 nibbles and at random points, short last cells of multi-cell frames, two cut cells in a row, empty masks, and idle cycles inside cells. Every good cell must arrive intact, partial and empty exact. A write clears the counter written and no other.
     - R1
   * - test=ecc seed=6
     - Node 12 injection with the scrubber off. One bit in a table entry: 5 cells delivered, corrected counter exactly 5, the entry reads back corrected with bit 30. Two bits: 4 cells dropped and counted as uncorrectable, bit 31 on read-back, and cells flow after a rewrite. One bit in descriptor memory 0 and in the reference counts with the scrubber on: cells delivered, corrected counter moves. Two bits in descriptor memory 1 and in the reference counts in mid-traffic: queue memory restart (status bit 2, enables cleared, beam maps kept, initialization again), no copy on a wrong beam, no cell before the uplinks are enabled again, then traffic flows.
     - S3
   * - test=reset_link seed=7
     - Six link resets of 640 ns with every channel held and cells queued: one with uplink 0 one word short of a full cell, one just before a core_clk edge, others at random phases. Ready must fall within 30 ns and no downlink nibble may appear during the reset. Queued cells must all leave afterwards (at most 3 a channel may be lost in the downlink buffers), partial counts only cut cells, status bit 3 is set and clears.
     - R2, S2
   * - test=reset_core seed=8 and seed=12
     - Core resets of 640 ns in mid-traffic at random phases, one with the assembler one word short. A table write in the first ring cycle after the reset ends must return status 11 and leave the entry empty, and work after initialization. An identity read in the first ring cycle after a reset must succeed. Registers read their reset values, no cell leaves until the table is written and the uplinks enabled. Ten core resets swept across the cycles of a ring read and a ring write: the read returns the identity or status 11, the write is done whole or not at all and touches no other register.
     - R6, R9, S4
   * - test=reset_ring seed=9
     - Ring latency of 13 cycles. Ten ring resets swept across a table write and an identity read while traffic runs, which must go on untouched. The first reply after each is status 01 with data 0, the frame on the third edge is taken, and the cut write is done whole or not at all, with entry 0 unchanged. Then all three resets together in mid-traffic: identity, cleared registers, an empty table, and no cell before configuration.
     - R6, R9
   * - test=bist seed=10
     - BIST from node 11 in idle (the parallel test of all twelve macros, between the lines ``FIGURE bist_start_ns`` and ``FIGURE bist_end_ns``) and in mid-traffic: running seen on node 11 and in the chip status, ready low, passed with no failing macro, enables cleared, initialization again, and traffic exact once the table is rewritten.
     - R5
   * - test=broadcast seed=11
     - Line-rate broadcast of alternating-bit payload (words of 0xAA and 0x55) from all four uplinks to every beam, limits 32, between the lines ``FIGURE broadcast_start_ns`` and ``FIGURE broadcast_end_ns``. Every uplink must keep line rate, and every copy and skip is accounted for.
     -

The two power virus halves are the idle part of test=bist and test=broadcast.

Throughput measurement
----------------------

In test=workload the bench records the time of the first nibble of every cell on each uplink and the sof time of every cell on each channel. For an uplink the mean interval is taken from its fifth cell to its last, and for a channel over the cells that start from three cell times after the holds are released until the last uplink cell has been sent. Each mean is (last time minus first time) divided by the number of intervals and by the core_clk period. The largest of the eight means, rounded up, is printed as ``FIGURE cell_interval_cycles N`` and must be at most 154. At line rate every port gives 153.6 cycles.

Results
-------

These are the runs made in Verilator against the RTL as integrated into the repository, with the kit's SRAM, pad and cell models. The run times were taken on a machine busy with other jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Run time
   * - test=workload seed=1
     - pass, FIGURE cell_interval_cycles 154 (153.61 on every uplink and channel)
     - 356 us
     - 0.8 s
   * - test=multicast seed=2
     - pass
     - 437 us
     - 1.0 s
   * - test=oversub seed=3
     - pass
     - 540 us
     - 1.2 s
   * - test=backpressure seed=4
     - fail: ready falls after 500 cells while the buffer fills (12 cells still free), and after 56 cells of 16 copies (128 descriptors still free)
     - 1132 us
     - 2.4 s
   * - test=malformed seed=5
     - pass
     - 298 us
     - 0.6 s
   * - test=ecc seed=6
     - pass
     - 1112 us
     - 2.5 s
   * - test=reset_link seed=7
     - pass
     - 839 us
     - 1.8 s
   * - test=reset_core seed=8
     - pass (5 of the 10 cut accesses ended well, 5 failed)
     - 953 us
     - 2.1 s
   * - test=reset_ring seed=9
     - pass (2 of the 5 cut table writes done)
     - 746 us
     - 1.6 s
   * - test=bist seed=10
     - pass, BIST takes 92.8 us
     - 861 us
     - 2.2 s
   * - test=broadcast seed=11
     - pass
     - 481 us
     - 2.1 s
   * - test=reset_core seed=12
     - pass
     - 946 us
     - 2.3 s

The twelve runs take 19 to 21 s together. Seeds 21 and 22 of every run gave the same results, and the project's simulator gives the same results as Verilator. An earlier state of the RTL also set status bit 3 after a core reset alone, which test=reset_core caught. Before the RTL was ready the bench was brought up against a behavioural model of the pins kept outside the repository, with ten seeded faults (label and beam rewrite, hold delay, order, ready threshold, partial, skip and ECC counters, the table access before initialization, the end of BIST), each of which failed its run.

A line coverage build of Verilator over the twelve runs reaches 94% of the RTL's coverage points. The points left are mostly the test_mode arms of the reset and clock selection (held at 0 in every run), BIST compare failures (the macro models cannot be made to fail from the pins), a few collisions of the scrubber with functional writes, and the ring's busy reply, which no access through the pins can provoke since each result is fetched a whole frame later.

Not covered
-----------

Gate-level runs, sign-off's coverage and the mutants were not run here. Scan, the scan clock and capture timing are not a bench matter. The decoder ignoring ready is tried only with a full buffer and with the descriptors short, and an overflow of the uplink FIFO itself is never reached. A link reset is not swept over every cycle of a transfer, only over six phases a run, and the ring resets over ten. NUM_BEAMS other than the default is read from the identity register and used, but only 16 was run.
