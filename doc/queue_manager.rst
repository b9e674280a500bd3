Queue manager
=============

The queue manager (u_queue, module queue_manager) keeps one FIFO of descriptors per beam, the free descriptors, the free cells of each bank and the reference count of every cell. Everything that has more than a few entries lives in three 512x32 macros behind sram_512x32 wrappers: u_desc0 and u_desc1 hold the 1024 descriptors (descriptor d in u_desc0 when d is even, u_desc1 when odd, at word d[9:1]) and u_refcount holds one word per cell. Each word carries 26 data bits and the inverted check bits of secded_encode. The unit runs on core_clk and is reset by datapath_reset_n.

Lists
-----

Every list is a chain of words in one of the memories, described by registers in a queue_list instance: head, the head's next pointer (and, for a beam, the head's cell), tail and length. There are 28 lists.

.. list-table::
   :header-rows: 1

   * - Lists
     - Elements
     - Linked through
     - After the init walk
   * - beam 0 to NUM_BEAMS-1
     - descriptors holding a queued copy
     - next field of the descriptor word
     - empty, open tail is descriptor b
   * - free lists 0 to 3
     - free descriptors
     - next field of the descriptor word
     - list k holds the descriptors from NUM_BEAMS up that are k modulo 4, in steps of 4, open tail 1020 + k
   * - bank free lists 0 to 7
     - free cells of bank j
     - next field of the reference count word
     - cells 64j to 64j+63 in order, open tail 64j+63

The tail of every list is an open element whose word has no meaning yet. Adding element n to a list writes the tail word with its next pointer set to n (for a beam also with the cell and beam of the copy) and makes n the new tail, so every add is exactly one memory write, and no word is ever written after it has been linked. The length counts the elements before the open tail, so a list of length 0 holds only its open tail. Each list keeps one element that is not handed out: 8 cells and 20 descriptors. The pools seen by the neighbours are therefore 504 cells (free_cells) and 1004 descriptors (free_descriptors) after the walk.

The head's next pointer and cell are registers, loaded by one read of the head word after the head moves. A list is ready (head_valid for a beam, poppable for a free list, bank_has_free for a bank) once that read has returned. It has five states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Left by
   * - EMPTY
     - length 0, head is the open tail
     - an add (to FETCH)
   * - FETCH
     - length at least 1, the head word must be read
     - the read being issued (to WAIT)
   * - WAIT
     - the head read is in flight
     - the decoded return (to READY)
   * - READY
     - head, next pointer and cell known
     - a take: to RELEASE for a beam, to FETCH or EMPTY for a free list
   * - RELEASE
     - beam only: the dequeued head waits to be pushed onto a free list, head_next holds the new head
     - the push (to FETCH or EMPTY)

A take, an add, a returning read and a release of one list in the same cycle are decided together from its registers: the new length is the old one minus the take plus the add, and the list goes to FETCH when the new length is not zero, else to EMPTY. An enqueue onto a beam of length 1 in the cycle that dequeues its head therefore leaves length 1 and reads the new head word, which the add writes in that same cycle. Because the read is issued in a later cycle than the write on the same port, it always sees the written word. This is the case of the design review's finding R11, and it needs no bypass.

Copy engine
-----------

Cells are accepted from the four uplinks round robin into a one-cell stage whenever that stage is empty (enqueue_accept is combinational from enqueue_request and registered state, at most one per cycle). The engine then takes the cell through these cycles:

.. list-table::
   :header-rows: 1

   * - State
     - Cycle's work
   * - IDLE
     - take the accepted cell
   * - LIMIT
     - compare every beam length with beam_limit. Beams at their limit leave the mask and pulse beam_skip.
   * - DECIDE
     - count the beams left. No beam left: drop_limit. More beams than free_descriptors: drop_pool. Else cell_accepted.
   * - SET
     - write the count into the cell's word (waits while a count write-back holds the port)
   * - COPY
     - one copy every other cycle, lowest beam first: pop the head of the next ready free list in turn and add it to the beam
   * - DROP
     - add the dropped cell to its bank free list

The next copy's beam and its tail word address are registered a cycle ahead, which is exact because only a copy changes them. The limits are compared only after the previous cell's copies are all made, so the check is exact. A broadcast to 16 beams takes 35 cycles from the end of the previous cell, so four of them take 140 cycles, inside the 154 cycles of one cell time, with one copy every 2 cycles. Each free list returns to READY 5 to 6 cycles after a pop, so the four lists give about 0.7 descriptors a cycle, above the 0.5 that the engine takes.

Dequeue, release and read_done
------------------------------

dequeue[b] is taken while head_valid[b] is high. The beam goes to RELEASE at once, so head_valid falls in the next cycle. One releasing beam a cycle, chosen round robin a cycle ahead, pushes its old head onto the tail of the next free list in turn. The new head is read afterwards, so a beam dequeued in cycle t shows its next head from t+8 at the earliest, and head_valid is low until then. bank_has_free falls in the cycle after allocate and rises again with the next cell 6 cycles later at the earliest. Both keep the limits of Matcher and crossbars, section Timing rules for the neighbours.

read_done cells enter an 8-deep FIFO. One count update is in flight at a time: read the cell's word, decode, write back the count less one, or, at a count of 1, add the cell to its bank free list instead (the cell's own word is then the open tail and is left as it is). An update takes 5 to 6 cycles, so the unit takes one read_done about every 6 cycles on average. The FIFO covers a burst of 8 read_done beyond that, which holds because every channel has room for at most two cells (channel_ready). The count write is issued before the first copy of its cell, and a read_done needs a dequeue of that copy first, so no update can read a count before it is set.

Memory ports
------------

Each port takes one access a cycle, chosen in this order. A request granted in cycle c reaches the macro in c+1, its data is in the capture register in c+3, the decoded word is registered at the end of c+3, and the list, count or scrub sequence uses it in c+4.

.. list-table::
   :header-rows: 1

   * - Order
     - u_desc0 and u_desc1 (descriptor d on port d[0])
     - u_refcount
   * - 1
     - init walk write
     - init walk write
   * - 2
     - copy: write the beam's tail word
     - count write-back, or the push of a freed cell onto its bank tail
   * - 3
     - release: write the free list's tail word
     - count set of the engine
   * - 4
     - head read of a list in FETCH, free lists before beams, lowest first
     - push of a dropped cell
   * - 5
     - scrub read or write-back
     - head read of a bank list in FETCH, lowest bank first
   * - 6
     -
     - count read of the next read_done
   * - 7
     -
     - scrub read or write-back

A release whose free list tail lies in the memory that the copy writes in the same cycle waits one cycle. Since copies come at most every other cycle, no port is held by writes for two cycles in a row. Both descriptor ports can return in one cycle, each to the list whose head lives in it.

Init walk
---------

After datapath_reset_n the walk writes word a of all three memories in cycle a, for 512 cycles: descriptor d gets next pointer d + 4 and cell c gets next pointer c + 1, each with fresh check bits. The list registers leave reset with the values of the table above, so queue_init_done rises after the last word and the unit accepts cells from the next cycle. Until then enqueue_accept, bank_has_free and head_valid are low.

Scrub sequence
--------------

For memory i the scrubber holds scrub_request[i] with scrub_address until scrub_done[i]. The unit reads the word at the lowest priority. A clean word ends the step. A corrected word is written back, re-encoded, at the lowest priority, unless a functional write to the same address was granted since the read, in which case that write already holds fresh data and the write-back is dropped. scrub_done[i] pulses for one cycle either way. The scrubber clears its request one cycle after scrub_done, so no sequence starts in the cycle of the pulse, and scrub_address must stay unchanged while any request is high. No new sequence starts while datapath_stop is high.

Errors
------

count_corrected[i] pulses for every read of memory i that corrected a single error, whether by a list, a count update or the scrubber. A word read with an uncorrectable error pulses count_uncorrectable[i] and stops the unit in the cycle its decoded word is used: the pointer or count is never taken into a register, every port goes quiet, head_valid, bank_has_free and enqueue_accept stay low, queue_idle is high and queue_memory_error pulses once. chip_control then restarts the datapath once the read bursts in flight have ended, and the walk rebuilds everything.

While inject_armed is high and inject_memory names one of the three memories (1, 2, 3 for u_desc0, u_desc1, u_refcount), the next write to that memory is stored XORed with inject_flip, and inject_used pulses in the cycle of that write (combinational, so the register block clears the arm in time). The walk asks for writes while the unit is still in reset, when the wrapper's pin registers take nothing, so inject_used is gated by rst_n and the walk's first real write carries the flip.

datapath_stop and idle
----------------------

While datapath_stop is high no cell is accepted and no scrub sequence starts. Work in flight (copies of the current cell, releases, head reads, count updates of read_done that still arrive) ends normally. queue_idle is registered and high when nothing of it is left, or when the unit is stopped by an error.

Ports
-----

Packed arrays are indexed [memory] with 0 = u_desc0, 1 = u_desc1, 2 = u_refcount. Ports not in Cell switch specification, section Core interfaces, are marked as added.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk, rst_n
     - in
     - core_clk, datapath_reset_n
   * - enqueue_request[3:0], enqueue_cell[4][8:0], enqueue_mask[4][NUM_BEAMS-1:0]
     - in
     - held requests of the cell assemblers
   * - enqueue_accept[3:0]
     - out
     - one-cycle pulse, at most one a cycle
   * - bank_has_free[7:0], bank_free_cell[8][5:0]
     - out
     - ready head of each bank free list
   * - allocate[7:0]
     - in
     - pop those heads
   * - free_cells[9:0], free_descriptors[10:0]
     - out
     - registered pool counts, at most 504 and 1004
   * - head_valid[NUM_BEAMS-1:0], head_cell[NUM_BEAMS][8:0]
     - out
     - ready head of each beam
   * - dequeue[NUM_BEAMS-1:0]
     - in
     - pop those heads, ignored where head_valid is low
   * - read_done, read_done_cell[8:0]
     - in
     - one reference less
   * - scrub_request[2:0], scrub_address[8:0]
     - in
     - held per memory until scrub_done, one address for all three
   * - scrub_done[2:0]
     - out
     - one-cycle pulse at the end of each sequence
   * - count_corrected[2:0], count_uncorrectable[2:0]
     - out
     - one-cycle event pulses per memory
   * - inject_memory[1:0], inject_flip[31:0], inject_armed
     - in
     - error injection from node 12
   * - inject_used
     - out
     - the armed flip went into a write in this cycle
   * - beam_limit[NUM_BEAMS][9:0]
     - in
     - queue limits
   * - beam_length[NUM_BEAMS][10:0]
     - out
     - queued descriptors per beam (bit 10 is 0, as the limit is 10 bits)
   * - beam_skip[NUM_BEAMS-1:0], drop_limit[3:0], drop_pool[3:0], cell_accepted[3:0]
     - out
     - counter pulses
   * - datapath_stop
     - in
     - drain for BIST
   * - queue_init_done, queue_idle, queue_memory_error
     - out
     - to chip_control
   * - bist_command[3][16:0], bist_fail[2:0]
     - in, out
     - added: BIST port of each of the three wrappers

Model checks
------------

The protocol of the lists, counts, free lists and scrubber was checked in two Murphi models before the RTL was written (``make model``, rumur with 4 threads). Each design rule that the models rely on is a constant SAFE_ name in the model, and ``make -C model hazards`` switches each one off in turn and expects a counterexample.

queue_messages.m has the messages allocate, write_done, enqueue, count set, copy, head read, dequeue, release, burst end (read_done), count read and count write, push, scrub read and scrub write-back, error injection and restart, each an independent step taken in any order. It has 2 beams, 3 cells, 3 descriptors, a limit of 2 and a read_done FIFO of 4, with symmetry over cells and descriptors. A message that the state does not expect fails an assertion (a dequeue of an unknown head, a decrement below zero, a burst on a cell being written). It checks ownership (every descriptor in one list, in release or free), data (a dequeued descriptor points at the data written for it), the limit, and deadlock as a liveness property: from every state all cells and descriptors can become free again.

queue_pipeline.m is the design cycle by cycle: the 28 list registers cut to 2 beams, 2 free lists and 2 banks, the memories as tables (6 descriptors over two memories, 4 cells over two banks), the four-stage read pipelines, the copy engine states, the release and push, the count update, the scrub sequence and the port orders of the table above. The environment chooses each cycle which heads are dequeued and one event (an allocation by one of 2 uplinks, or an error injection); a write burst ends one cycle after its allocation and one read burst ends each cycle. It checks ownership by walking every list through the memory tables, data and order by comparing every queue walk with a ghost FIFO of the enqueued cells, that a head read never returns a word written while it was in flight, that ready heads agree with the memory, and that the count read by each update equals the outstanding copies.

.. list-table::
   :header-rows: 1

   * - Check
     - Size
     - States
     - Time (4 threads)
     - Result
   * - queue_messages
     - full state space, with liveness
     - 3,208,109
     - 186 s
     - no error
   * - queue_pipeline
     - without errors, to 90 cycles after the walk
     - 4,551,168
     - 74 s
     - no error
   * - queue_pipeline_errors
     - one single or double error injected, to 55 cycles
     - 4,832,025
     - 95 s
     - no error

What the models leave out: the pipeline model is bounded in depth, because its full state space passed 20 million states in five minutes, and so it has no liveness check. In the pipeline, a list that can never become ready is caught by the invariant that a list is empty exactly when only its open tail is left. Deadlock in general is checked by the message model and by the bench watchdog. The pipeline model uses fixed write and read burst lengths, one environment event per cycle, one uplink mask each (broadcast and one beam), two free lists instead of four and no init walk (it starts from the walk's result). Neither model has BIST, datapath_stop or the scrubber's request handshake. The message model's FIFO and the pipeline model's FIFO of 2 never overflow because a burst ends only into a free place, so the FIFO depth rests on the channel bound above.

Counterexamples
---------------

Each row is a rule switched off by ``make -C model hazards``, the first fault the checker reported, and the bench test that now covers that case.

.. list-table::
   :header-rows: 1

   * - Rule switched off (model)
     - Counterexample
     - Bench test
   * - count set before the first copy (messages)
     - a copy is dequeued and read before its count is written, and the update reads the count of the cell's previous life
     - +test=backlog, every copy dequeued at once with short bursts
   * - enqueue only after write_done (messages)
     - a burst reads a cell whose write has not ended
     - the bench requests an enqueue only after the write burst, and checks at every dequeue that the cell is not being written
   * - decrement at read_done, not at dequeue (messages)
     - a cell is freed while a burst still reads it
     - every allocation is checked against the open bursts
   * - one count update in flight (messages)
     - two updates of one multicast cell read the same count and one decrement is lost, so the count written back is one more than the references left
     - broadcast traffic in every test, and the drain back to 504 free cells
   * - scrub write-back dropped after a functional write (messages, pipeline)
     - a write-back restores an old count over a newer one
     - +test=lock
   * - stop on an uncorrectable word (messages, pipeline)
     - a damaged pointer is followed
     - +test=fatal
   * - pop only a ready free list (pipeline)
     - a pop while the head's next pointer is still in the SRAM read hands out a descriptor twice
     - all tests, ownership checked at every allocation and at the drain
   * - take and add decided together (pipeline)
     - an enqueue onto a length-1 beam in the cycle of its dequeue leaves the list empty with one element, which never becomes ready
     - +test=backlog
   * - a release waits for the copy's memory (pipeline)
     - two writes on one descriptor port in one cycle
     - all tests, broadcast copies together with dequeues

In the pipeline model the count write could also be moved behind the copies, at the lowest priority of its port, without any counterexample within the bound: a copy needs a head read, a dequeue and a burst before its read_done, and the late write always came first. The design keeps the count write ahead of the copies, because the message model shows the fault when the timing is free.

The bench found one fault the models do not cover: the scrubber's request is still high in the cycle of scrub_done, and a sequence started in that cycle scrubbed the word again, then wrote its corrected data into the next address when the scrubber moved on. The unit now starts no sequence in the cycle of its own scrub_done.

Decisions
---------

- Four descriptor free lists instead of one, because one list can hand out a descriptor only every 5 to 6 cycles (read, decode, next read), and the engine needs one every 2.
- Open tails instead of writing the link of the old tail on enqueue, so that a descriptor word is written once before it is linked and never after, and a dequeued descriptor's word is never touched before its release. The cost is 8 cells and 20 descriptors.
- Every head is read after it moves, with no bypass of a word just written, because the port order makes the read see the write.
- One count update in flight and an 8-deep read_done FIFO instead of a pipelined update with address compare.
- Corrected errors are counted on every read, not only on scrub reads, so the same word can be counted again until it is scrubbed or rewritten.
- beam_length is 11 bits at switch_core, so the port is 11 bits with bit 10 always 0.

Unit bench
----------

tests/unit/queue_manager_tb.sv drives the unit with random allocation, enqueue (random, unicast and broadcast masks), a matcher of four channels of two cells each, read bursts of 2 to 16 cycles, one read_done a cycle, scrub steps on all three memories and error injection. Its reference keeps every beam queue, the lengths two cycles back for the limit check, the references of every cell and the state of every cell. It checks every dequeued head cell, every skip, drop and accept decision, that no cell is handed out while in use or read, lengths and pools when idle, and at the end of each test a drain back to 504 free cells, 1004 free descriptors and empty beams.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - +test=traffic
     - moderate random traffic with single-bit errors injected into all three memories, drain, two scrub sweeps
   * - +test=limits
     - limits of 3, then 0 on beam 5, then no dequeues until the descriptor pool runs out
   * - +test=backlog
     - one beam with a one-cell backlog, dequeued as soon as its head is valid
   * - +test=stop
     - datapath_stop in mid traffic, idle within 3000 cycles, then traffic again
   * - +test=lock
     - 40 rounds of a single error in a count word, with a scrub of that word started by the read_done whose count update rewrites it
   * - +test=fatal
     - double-bit errors until the unit stops, checks of the stopped ports, restart and traffic

The bench runs in Verilator with the kit's SRAM models. Every run of the table above passes with seeds 1 to 4, each in under a second. Hand-made faults in the RTL were caught: a list that never goes empty, a cell freed at a count of 2, a limit compared with less-or-equal, a take that loses a same-cycle add, a release that shares the copy's port, a pop from a list still reading its head, a scrub write-back that ignores the lock or never sees a functional write, and inject_used that does not wait for the write. A count update that goes on after an uncorrectable word was not caught, because the stopped unit writes nothing anyway.

The unit make include builds and runs it once queue_manager is in its list of benches. That run takes the default test (traffic); the other tests are chosen with +test.
