Matcher and crossbars
=====================

The buffer is eight banks (u_bank0 to u_bank7), each a buffer_bank around one 512x64 macro (u_sram, wrapper sram_512x64). A cell with address c[8:0] lives in bank c[8:6] at words 8 x c[5:0] to 8 x c[5:0] + 7. Time is cut into bank slots of 8 core cycles, and in each slot a bank makes at most one burst of 8 words, either a write of one cell from a cell assembler or a read of one cell to one channel. The matcher (u_matcher) chooses the reads of every slot one slot ahead, the write crossbar (u_write_xbar) then gives the banks that no read uses to the waiting assemblers, and the read crossbar (u_read_xbar) carries the read data to the channels. All four units run on core_clk, are reset by datapath_reset_n and have no register blocks of their own.

The ports seen from outside are given in Cell switch interface, and the signals between units in Cell switch specification, section Core interfaces. This document adds the signals between these four units, the slot schedule and the timing rules that the neighbouring units must keep.

Slot counter
------------

The matcher holds the only slot counter, slot_phase[2:0]. It counts 0 to 7 and wraps, starts at 0 when datapath_reset_n is released, and goes to both crossbars and every bank. Slot k is the eight cycles in which slot_phase runs from 0 to 7. Every burst of every bank is aligned to it, so all reads of a slot return their data in the same cycles, and the crossbars need no per-bank timing.

Matching
--------

The matcher pairs beams with channels in a window of 8 cycles, one iteration per cycle. The window for the reads of slot k+1 begins in phase 6 of slot k-1 and ends with phase 5 of slot k. Its result, the read plan, is held from phase 6 of slot k to phase 5 of slot k+1.

At the start of a window every bank and every channel is free. In each iteration:

1. Every eligible beam requests every channel that channel_beam_map allows for it, that shows channel_ready and that is not yet matched in this window. A beam is eligible when head_valid is high, it is not matched in this window or held from an earlier one, and the bank of its head cell is still free.
2. Each channel grants one request, round robin from its own pointer over the beams.
3. Each beam that holds grants accepts one, round robin from its own pointer over the channels.
4. Each bank looks only at the grants that their beams have accepted in step 3 and whose head cell lies in that bank, and accepts one, round robin from its own pointer over the channels.
5. The grants accepted in step 4 stand. Each one pulses dequeue for its beam and channel_reserve for its channel in the next cycle, and writes the bank, cell, channel and beam into the plan. The channel, the beam and the bank leave the pool for the rest of the window.
6. A channel pointer moves to the beam after the one it granted, a beam pointer to the channel after the one it accepted, and a bank pointer to the channel after the one it accepted, each only when that grant stands.

Every grant that a bank accepts stands, because step 4 chooses only among grants that are already accepted by their beams. This gives progress in every iteration that has a grant. Take any channel with a request. It grants some beam b, so b holds at least one grant and accepts one of them. That accepted grant is a candidate of the bank that holds b's head cell, so that bank has at least one candidate and accepts one, and the grant it accepts stands. Each stand removes one channel from the pool, so after at most four iterations with grants either every channel is matched or no request is left. Eight iterations therefore always end with a maximal matching of the pool, even when a beam sits out the first iteration (see below).

The fault that this order removes is the following. Beam A is mapped to channels 0 and 1 and its head lies in bank 1. Both channels grant A. A's pointer makes it accept channel 0, while bank 1's pointer, moved by an earlier match on channel 0, makes it prefer channel 1. If beam and bank accepted independently, bank 1 would accept channel 1, nothing would stand, no pointer would move, and the same choice would repeat in every iteration and every window. Here bank 1 sees only channel 0, which A accepted, and A is matched in its first iteration.

A bank is taken in an iteration as soon as any beam whose head lies in it holds a grant, because such a beam always accepts and so the bank always accepts. The matcher uses that early signal to drop the other beams of the bank from the pool. At the end of a window the pool is refilled, and a beam that held a grant in the last iteration without winning it sits out the first iteration of the next window. This keeps the late win signal off the path into the eligibility register. It costs that beam one of eight iterations and does not affect the maximal matching.

A beam matched in a window is left out of the next two windows as well, and a channel matched in a window is left out of the next one. The queue manager and the channels therefore have time to bring head_valid, head_cell and channel_ready up to date (see Timing rules for the neighbours). A beam can thus be served at most once every 24 cycles and a channel at most once every 16. The line rate needs one cell per channel every 153.6 cycles, and one beam served by all four channels needs one every 38.4, so neither limit is reached.

The inputs are registered, so a match can still be made in the cycle in which datapath_stop rises or channel_ready falls, but none after it. Reads already planned are carried out. matcher_idle is high once datapath_stop has been seen and neither the window nor the plan holds a match, at the latest 17 cycles after datapath_stop rises.

Slot schedule
-------------

The table gives, for one read burst and one write burst of slot k+1, what happens in each phase. A phase written as k+2.1 is phase 1 of slot k+2. Word w of a burst is issued to the wrapper in phase w+1, so a bank's macro works on the bursts of slot k+1 from phase 2 of slot k+1 to phase 1 of slot k+2, and consecutive slots never overlap at the macro.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Phase
     - Read burst (bank j to channel ch)
     - Write burst (assembler a to bank j)
   * - k-1.6 to k.5
     - Matching window, one iteration per cycle. dequeue and channel_reserve follow each stand by one cycle.
     -
   * - k.5
     - Last iteration. The plan for slot k+1 is registered at the end of the cycle.
     - bank_has_free, bank_free_cell and write_request are sampled.
   * - k.6
     - read_plan_valid, read_plan_cell, read_plan_channel and read_plan_beam show slot k+1.
     - The write crossbar chooses the writes among banks with no read in slot k+1.
   * - k.7
     -
     - write_grant, write_cell and allocate pulse. buffer_read asks for word 0.
   * - k+1.0
     - Bank j takes its command from the plan at the end of the cycle.
     - buffer_read asks for word 1, buffer_word brings word 0. Bank j takes its command at the end of the cycle.
   * - k+1.1 to k+2.0
     - Bank j issues words 0 to 7, one per cycle.
     - Bank j issues words 0 to 7 from its data register, one per cycle. The last buffer_read is in k+1.6.
   * - k+1.3
     - The read crossbar takes the routes of slot k+1 from the plan at the end of the cycle.
     -
   * - k+1.4 to k+2.3
     - Words 0 to 7 leave the wrapper with read_valid.
     -
   * - k+1.6 to k+2.5
     - Words 0 to 7 reach channel ch with burst_valid. burst_first and burst_beam come with word 0.
     -
   * - k+2.1
     - The macro reads word 7.
     - The macro writes word 7.
   * - k+2.2
     -
     - write_done pulses to assembler a.
   * - k+2.6 to k+3.1
     - read_done with read_done_cell, one cycle per channel in the order 0, 1, 2, 3 (phase 6 for channel 0).
     -

Write crossbar
--------------

In phase 6 the write crossbar takes the banks that have a free cell, no read in slot k+1 and no allocation in the previous slot. The waiting assemblers are served in round-robin order from the assembler pointer, and each takes the first open bank at or after the bank pointer. An assembler that was granted in the previous slot waits one slot. Both pointers then move past the last assembler served and the last bank taken. The grant gives the assembler its cell ({bank, bank_free_cell}), and allocate pops that bank's free list.

The 4 to 8 crossbar has one 64-bit data register per bank, placed with the bank. In every cycle of the burst it loads buffer_word of the bank's source assembler, which the crossbar latches in phase 7 of slot k. The bank passes that register straight to the wrapper, whose own input register is the second stage. A path from an assembler to a bank is therefore one 4:1 multiplexer and the wire across the bank array.

Read crossbar
-------------

The 8 to 4 crossbar has two register stages. The first stage, per channel, combines the four banks 0 to 3 and the four banks 4 to 7 (one AND-OR of four 64-bit words each, 512 registers in all), and the second stage combines the two halves at the channel (256 registers). Each bank's capture register, inside the wrapper, drives the first stage directly. A word that no route selects, or that comes without read_valid, gives zeros, so the channel outputs are 0 between bursts.

burst_beam is taken with word 0 and held until the next burst's word 0. After the bursts of a slot, read_done reports one cell per cycle in channel order, after the last word has left the macro and the crossbar.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two channels grant one beam in one iteration
     - The beam accepts one, round robin. The other channel can grant another beam in the next iteration.
   * - Heads of two beams lie in one bank
     - The bank accepts one grant in the window. The other beam is served in a later slot.
   * - A multicast cell heads several beams, on one channel or on several
     - One copy per slot, because the bank makes one burst per slot. Each copy carries its own beam on burst_beam. The queue manager frees the cell after the last read_done.
   * - A read and a write want one bank in one slot
     - The read goes first. The write crossbar gives the assembler another open bank, or the assembler waits for a later slot.
   * - More assemblers wait than banks are open
     - The assemblers are served round robin. The others wait for the next slot.
   * - A read and a write of one cell
     - Cannot meet. A cell is enqueued, and so read, only after its write_done, and it is written again only after its last read_done, which comes after the macro has read its last word.
   * - channel_ready falls
     - The channel gets no match after the cycle of the fall. A match already made keeps its burst.
   * - datapath_stop rises
     - No match and no write decision after the cycle of the rise. Planned and granted bursts finish. matcher_idle, write_idle and read_idle rise when nothing is left.

Timing rules for the neighbours
-------------------------------

The units that feed the matcher and the write crossbar may update their outputs late after a pulse, within these limits. The benches check each limit at its edge. Cycle t is the cycle of the pulse.

.. list-table::
   :header-rows: 1

   * - Signals
     - From
     - Rule
   * - head_valid[b], head_cell[b]
     - queue_manager
     - After dequeue[b] in cycle t they may show the old head up to cycle t+13, and show the next head (or head_valid low) from t+14. While head_valid[b] is high, head_cell[b] changes only after a dequeue.
   * - bank_has_free[j], bank_free_cell[j]
     - queue_manager
     - After allocate[j] in cycle t they may show the old cell up to cycle t+13.
   * - channel_ready
     - channel_tx
     - After channel_reserve in cycle t it may stay high up to cycle t+6 without room for another cell.
   * - write_request
     - cell_assembler
     - After write_grant in cycle t it may stay high up to cycle t+13. From t+14 it is high only for a further whole cell.

These rules, the signals of the next section and the three idle outputs are additions to the interfaces of Cell switch specification, section Core interfaces. They change nothing that the specification already states. write_grant comes in the last cycle of slot k, buffer_word follows buffer_read by one cycle, and write_done, four cycles after the last buffer_read, comes after the last word is in the macro.

Ports
-----

matcher, with parameter NUM_BEAMS (default 16, usable 12 to 17):

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk, rst_n
     - in
     - core_clk, datapath_reset_n
   * - head_valid[NUM_BEAMS-1:0], head_cell[NUM_BEAMS-1:0][8:0]
     - in
     - from the queue manager
   * - channel_beam_map[3:0][NUM_BEAMS-1:0]
     - in
     - from the channel register blocks
   * - channel_ready[3:0], datapath_stop
     - in
     - from the channels and mbist_ctrl
   * - dequeue[NUM_BEAMS-1:0], channel_reserve[3:0]
     - out
     - one-cycle pulses, the cycle after each stand
   * - slot_phase[2:0]
     - out
     - slot counter, to both crossbars and every bank
   * - read_plan_valid[7:0], read_plan_cell[7:0][5:0], read_plan_channel[7:0][1:0], read_plan_beam[7:0][4:0]
     - out
     - reads of the next slot, one entry per bank, held from phase 6 to phase 5
   * - matcher_idle
     - out
     - stopped, no match pending

write_xbar:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk, rst_n, slot_phase[2:0], datapath_stop
     - in
     - clock, reset, slot counter, drain
   * - read_plan_valid[7:0]
     - in
     - banks read in the next slot
   * - bank_has_free[7:0], bank_free_cell[7:0][5:0]
     - in
     - from the queue manager
   * - allocate[7:0]
     - out
     - one-cycle pulse in phase 7
   * - write_request[3:0], buffer_word[3:0][63:0]
     - in
     - from the cell assemblers
   * - write_grant[3:0], write_cell[3:0][8:0], buffer_index[3:0][2:0], buffer_read[3:0], write_done[3:0]
     - out
     - to the cell assemblers
   * - bank_write_valid[7:0], bank_write_cell[7:0][5:0]
     - out
     - writes of the next slot, held from phase 7 to phase 6
   * - bank_write_data[7:0][63:0]
     - out
     - data register of each bank, word w in phase w+1
   * - write_idle
     - out
     - no write granted or in progress

buffer_bank (one per bank, u_sram inside):

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk, rst_n, slot_phase[2:0]
     - in
     - clock, reset, slot counter
   * - read_start, read_cell[5:0]
     - in
     - this bank's entry of the read plan
   * - write_start, write_cell[5:0], write_data[63:0]
     - in
     - this bank's write command and data register
   * - read_data[63:0], read_valid
     - out
     - the wrapper's capture register
   * - bist_command[16:0], bist_fail
     - in, out
     - passed to and from the wrapper

read_xbar:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk, rst_n, slot_phase[2:0]
     - in
     - clock, reset, slot counter
   * - read_plan_valid[7:0], read_plan_cell[7:0][5:0], read_plan_channel[7:0][1:0], read_plan_beam[7:0][4:0]
     - in
     - the read plan
   * - bank_read_data[7:0][63:0], bank_read_valid[7:0]
     - in
     - from the banks
   * - burst_valid[3:0], burst_first[3:0], burst_data[3:0][63:0], burst_beam[3:0][4:0]
     - out
     - to the channels
   * - read_done, read_done_cell[8:0]
     - out
     - to the queue manager
   * - read_idle
     - out
     - no burst in progress and no read_done left

round_robin_pick, with parameter WIDTH, is the combinational choice used by the matcher for every grant and accept. It takes request and priority_mask (the positions at or above the pointer) and gives grant (one-hot) and next_mask (the positions above the grant).

Verification
------------

Two unit benches in tests/unit run in Verilator. Both end with BENCH PASS or BENCH FAIL and have a watchdog.

matcher_tb drives the matcher from a model of the queue manager and the channels. Cells arrive at random, some of them multicast to up to six beams, channel maps change every 50 windows, channels drain and suffer link resets at random, and datapath_stop comes and goes. Every late update of the timing rules is used at random lengths, half of them at the limit, and a head that is settling shows either the old cell or head_valid low. Each window is checked against its pulses: one read per bank, one match per channel and per beam, the planned cell equal to the beam's head, only mapped, ready and unstopped pairs, and no pair left unmatched that stayed matchable through the whole window. A directed case builds the deadlock described above and requires beam A to leave on channel 0 in its first window. A steady case keeps every beam backlogged on a full map for 2,000 windows and requires every beam to get at least 80% of the mean share and no beam to wait more than six times the mean interval.

bank_path_tb connects the matcher, the write crossbar, the eight banks with the kit's SRAM model and the read crossbar to models of four assemblers, the queue manager and four channels. 1,500 cells, a quarter of them multicast, are written, enqueued on their beams, read and freed, the first 200 with only bank 3 open. It checks every grant against its allocate and the free list, the fetch order, write_done four cycles after the last word, each cell's words at their macro addresses, no bank read and written in one slot, every burst's words, order, first flag and beam, and one read_done per copy. At the end every cell must be free again and every unit idle under datapath_stop.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Result
   * - matcher_tb
     - NUM_BEAMS 12, 16 and 17, seeds 1 to 60 each
     - pass. Steady case: about one cell per window (the channel model's drain limits it), fewest per beam at least 90% of the mean, longest wait 2.8 to 5.2 times the mean interval
   * - bank_path_tb
     - seeds 1 to 12
     - pass, 2,117 to 2,223 copies in 43,700 to 48,300 cycles

Each check was also run against copies of the RTL with one fault put in by hand, and failed on each: beam and bank accepting independently (the deadlock case hangs), a beam held for one window instead of two, no channel hold, datapath_stop ignored, a bank left in the pool after it was taken, frozen grant pointers (steady case), no read exclusion and no allocation hold in the write crossbar, a wrong route or first-word phase in the read crossbar, a shifted word address in the bank and write_done one cycle early. One more cycle of late head or channel_ready update than the rules allow also fails.

Synthesis of each unit alone at the slow corner (1.08 V, 125 C) meets the 8.33 ns clock with an estimate of the layout. The matcher is about 4,500 cells and 770 registers at 16 beams, the write crossbar 3,400 cells and 720 registers, the read crossbar 3,950 cells and 950 registers. These figures are estimates without placement. The matcher's loop from the pool registers through grant, accept, bank accept and pointer update is its longest path.
