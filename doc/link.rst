Link side
=========

The link side is everything between the pins and the core clock domain: the pad ring in cell_switch, the uplink receivers (uplink_rx), the downlink transmitters (channel_tx), the clock-crossing FIFOs (cdc_fifo) inside both, the test clock multiplexers and the reset synchronizers (reset_control). Uplinks are captured and downlinks launched on the rising edge of link_clk, in registers placed beside their pads. Each uplink hands 34-bit words to its cell assembler through an 8-word FIFO, and each channel takes 65-bit words from the read crossbar through a 12-word FIFO.

Chip top and pads
-----------------

cell_switch holds the 84 pads and one instance u_core of switch_core. Signal pads are named u_pad_<port> for scalars and u_pad_<port>_<bit> for bus bits (u_pad_ul0_data_3). Inputs use sg13g2_IOPadIn behind pad_input. Outputs use sg13g2_IOPadOut30mA behind pad_output, because every output drives 10 pF. The supply pads sit behind pad_vdd, pad_vss, pad_iovdd and pad_iovss and carry a keep attribute, since synthesis sees no function in them. No pad supply pin is connected in the RTL: the kit's timing views have no supply pins, and the pad ring joins them in the floorplan.

switch_core has exactly the signal ports of the chip, with the same names and widths, and nothing else.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Port
     - Direction
   * - core_clk, core_rst_n
     - in
     - ulN_data[3:0], ulN_valid, ulN_sof (N = 0 to 3)
     - in
   * - link_clk, link_rst_n
     - in
     - ulN_ready
     - out
   * - ring_clk, ring_rst_n, ring_in
     - in
     - dlN_clk, dlN_data[3:0], dlN_valid, dlN_sof
     - out
   * - ring_out
     - out
     - dlN_hold
     - in
   * - test_mode, scan_en
     - in
     -
     -

The pads are listed side by side as the floorplan places them. The north side runs from west to east, the east side from north to south, the south side from west to east and the west side from south to north, and core_clk is the last north pad, at the northeast corner.

=====  ========  ================  ===========  ======
Side   Position  Instance          Pin          Kind
=====  ========  ================  ===========  ======
north  1         u_pad_ring_clk    ring_clk     input
north  2         u_pad_ring_rst_n  ring_rst_n   input
north  3         u_pad_ring_in     ring_in      input
north  4         u_pad_ring_out    ring_out     output
north  5         u_pad_test_mode   test_mode    input
north  6         u_pad_scan_en     scan_en      input
north  7         u_pad_vdd_n       VDD          supply
north  8         u_pad_vss_n       VSS          supply
north  9         u_pad_dl3_clk     dl3_clk      output
north  10        u_pad_dl3_data_3  dl3_data[3]  output
north  11        u_pad_dl3_data_2  dl3_data[2]  output
north  12        u_pad_dl3_data_1  dl3_data[1]  output
north  13        u_pad_dl3_data_0  dl3_data[0]  output
north  14        u_pad_dl3_valid   dl3_valid    output
north  15        u_pad_dl3_sof     dl3_sof      output
north  16        u_pad_dl3_hold    dl3_hold     input
north  17        u_pad_dl2_clk     dl2_clk      output
north  18        u_pad_dl2_data_3  dl2_data[3]  output
north  19        u_pad_dl2_data_2  dl2_data[2]  output
north  20        u_pad_dl2_data_1  dl2_data[1]  output
north  21        u_pad_dl2_data_0  dl2_data[0]  output
north  22        u_pad_dl2_valid   dl2_valid    output
north  23        u_pad_dl2_sof     dl2_sof      output
north  24        u_pad_dl2_hold    dl2_hold     input
north  25        u_pad_core_clk    core_clk     input
east   1         u_pad_dl1_clk     dl1_clk      output
east   2         u_pad_dl1_data_3  dl1_data[3]  output
east   3         u_pad_dl1_data_2  dl1_data[2]  output
east   4         u_pad_dl1_data_1  dl1_data[1]  output
east   5         u_pad_dl1_data_0  dl1_data[0]  output
east   6         u_pad_dl1_valid   dl1_valid    output
east   7         u_pad_dl1_sof     dl1_sof      output
east   8         u_pad_dl1_hold    dl1_hold     input
east   9         u_pad_iovdd_e     IOVDD        supply
east   10        u_pad_vdd_e       VDD          supply
east   11        u_pad_vss_e       VSS          supply
east   12        u_pad_iovss_e     IOVSS        supply
east   13        u_pad_dl0_clk     dl0_clk      output
east   14        u_pad_dl0_data_3  dl0_data[3]  output
east   15        u_pad_dl0_data_2  dl0_data[2]  output
east   16        u_pad_dl0_data_1  dl0_data[1]  output
east   17        u_pad_dl0_data_0  dl0_data[0]  output
east   18        u_pad_dl0_valid   dl0_valid    output
east   19        u_pad_dl0_sof     dl0_sof      output
east   20        u_pad_dl0_hold    dl0_hold     input
south  1         u_pad_ul2_data_3  ul2_data[3]  input
south  2         u_pad_ul2_data_2  ul2_data[2]  input
south  3         u_pad_ul2_data_1  ul2_data[1]  input
south  4         u_pad_ul2_data_0  ul2_data[0]  input
south  5         u_pad_ul2_valid   ul2_valid    input
south  6         u_pad_ul2_sof     ul2_sof      input
south  7         u_pad_ul2_ready   ul2_ready    output
south  8         u_pad_ul3_data_3  ul3_data[3]  input
south  9         u_pad_ul3_data_2  ul3_data[2]  input
south  10        u_pad_ul3_data_1  ul3_data[1]  input
south  11        u_pad_ul3_data_0  ul3_data[0]  input
south  12        u_pad_ul3_valid   ul3_valid    input
south  13        u_pad_ul3_sof     ul3_sof      input
south  14        u_pad_ul3_ready   ul3_ready    output
south  15        u_pad_vdd_s0      VDD          supply
south  16        u_pad_vss_s0      VSS          supply
south  17        u_pad_core_rst_n  core_rst_n   input
south  18        u_pad_vdd_s1      VDD          supply
south  19        u_pad_vss_s1      VSS          supply
west   1         u_pad_ul1_data_3  ul1_data[3]  input
west   2         u_pad_ul1_data_2  ul1_data[2]  input
west   3         u_pad_ul1_data_1  ul1_data[1]  input
west   4         u_pad_ul1_data_0  ul1_data[0]  input
west   5         u_pad_ul1_valid   ul1_valid    input
west   6         u_pad_ul1_sof     ul1_sof      input
west   7         u_pad_ul1_ready   ul1_ready    output
west   8         u_pad_iovss_w     IOVSS        supply
west   9         u_pad_vss_w       VSS          supply
west   10        u_pad_link_rst_n  link_rst_n   input
west   11        u_pad_link_clk    link_clk     input
west   12        u_pad_vdd_w       VDD          supply
west   13        u_pad_iovdd_w     IOVDD        supply
west   14        u_pad_ul0_data_3  ul0_data[3]  input
west   15        u_pad_ul0_data_2  ul0_data[2]  input
west   16        u_pad_ul0_data_1  ul0_data[1]  input
west   17        u_pad_ul0_data_0  ul0_data[0]  input
west   18        u_pad_ul0_valid   ul0_valid    input
west   19        u_pad_ul0_sof     ul0_sof      input
west   20        u_pad_ul0_ready   ul0_ready    output
=====  ========  ================  ===========  ======

Clocks
------

switch_core instantiates the two test clock multiplexers and reset_control at its top level, so the clock trees start at known pins:

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Connection
   * - u_link_clock_mux
     - clock_mux
     - clk0 link_clk, clk1 core_clk, select test_mode, clk_out the link clock of every uplink_rx, channel_tx and reset_control
   * - u_ring_clock_mux
     - clock_mux
     - clk0 ring_clk, clk1 core_clk, select test_mode, clk_out the ring clock of the register ring and reset_control
   * - u_reset
     - reset_control
     - the core clock and the two multiplexed clocks, the three reset pins and test_mode

clock_mux is one sg13g2_mux2_2. Its select is static in every mode, so no glitch-free switch is needed. Each channel_tx forwards its own dlN_clk through clock_inverter (sg13g2_inv_4) placed beside its output registers. The forwarded clock is therefore link_clk inverted, and the receiver's capture edge falls 5.0 ns after the launch edge. clock_gate wraps sg13g2_slgcp_1 (clk, enable, scan_enable, gated_clk) for units that gate their clocks.

Uplink receiver
---------------

uplink_rx (u_uplink0 to u_uplink3) runs on the link clock and contains the capture registers, the framing logic, the ready register and its FIFO u_fifo. The core side of the FIFO belongs to the cell assembler.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Connection in switch_core
   * - link_clk
     - in
     - the multiplexed link clock
   * - link_reset_n, fifo_reset_link_n, ready_reset_n, core_in_reset_link, core_reset_seen, link_reset_echo
     - in
     - reset_control (ready_reset_n is uplink_ready_reset_n, core_reset_seen is core_reset_seen_link)
   * - uplink_accept, uplink_open
     - in
     - chip_control bit N, register outputs in the core domain
   * - ul_data[3:0], ul_valid, ul_sof
     - in
     - ulN_data, ulN_valid, ulN_sof
   * - ul_ready
     - out
     - ulN_ready
   * - core_clk
     - in
     - core_clk
   * - core_reset_n
     - in
     - datapath_reset_n (the cell assembler's reset)
   * - fifo_reset_core_n
     - in
     - reset_control
   * - fifo_data[33:0], fifo_valid
     - out
     - cell assembler N
   * - fifo_pop
     - in
     - cell assembler N

Cycle by cycle, a nibble travels as follows. At rising edge 1 the capture registers take ul_data, ul_valid and ul_sof straight from the pads, with no logic in front of them. At the same edge capture_open takes open_shown, a register that turns together with ul_ready, so it holds the open state that the pins showed while the nibble was sent. During cycle 2 the framing logic decides on the nibble, and at edge 2 the nibble is shifted into the word register and, when it completes a word, that word is written into the FIFO. The word becomes visible to the core after the write pointer's two synchronizer stages, so a word can be popped about 3 link cycles plus 2 to 3 core cycles after its last nibble was sampled.

Framing works on a count of nibbles within the cell (0 to 127). A valid nibble with ul_sof starts a cell at count 1. Every further valid nibble inside a frame advances the count, and the count wraps from 127 to 0, so a frame of several cells needs no further sof. The eighth nibble of each word completes it, the first nibble ending up in bits 31:28, and the word is pushed as {abort 0, start_of_cell, word[31:0]}, where start_of_cell marks word 0 of the cell. Valid nibbles outside a frame are discarded. That covers the time from reset to the first sof and the time from a loss to the next sof.

A cell ends early in three cases. Each sends one abort word {1, 0, word} whose word has one bit per cause, and then the next cell starts clean.

.. list-table::
   :header-rows: 1

   * - Case
     - Abort bit
     - What follows
   * - A word completes while the FIFO is full (or while an earlier abort still waits)
     - word[0]
     - The rest of the frame is discarded up to the next sof.
   * - A sof arrives at a nibble count other than 0
     - word[1]
     - The sof nibble starts the new cell at once.
   * - A valid nibble arrives while the uplink is closed and the count is not 0
     - word[2]
     - The rest of the frame is discarded up to the next sof.

An abort word never shares a cycle with a data word. It is written in the cycle of its cause when there is room, else in the first later cycle with room in which no data word completes, and always ahead of every word of the next cell. If the first word of the next cell completes while the abort still waits, that cell is dropped too and the abort carries word[0] as well. The cell assembler treats every abort the same way (the partial cell is dropped and counted as partial).

A link reset does not clear the capture and framing registers at once. They are cleared only while both resets are asserted (fifo_reset_link_n), and otherwise the side stops while core_in_reset_link or link_reset_echo is set. On the first link edge of such a stop the receiver notes two cells whose first word is not in the FIFO: one of which 1 to 7 nibbles were taken, and one that the nibble in the capture register would start (a sof, or the first nibble after a whole cell of a frame). Both are noted when a sof follows 1 to 7 nibbles, because the sof ends the first cell and begins the second. The framing registers hold for two more edges, until a sync_cell of link_reset_n tells a link reset from a core reset, and are then cleared. After a link reset each noted cell gets an abort word of its own with word[3] set (a cut record), written ahead of any other word once the side runs again, behind an abort that was still waiting. A cell whose first word did reach the FIFO needs no record, because the assembler counts it.

A core reset drops the records and a waiting abort, since it clears the counters as well. That includes a core reset that comes during the link reset or after link_rst_n has risen but before the link side runs again. Such a reset continues the same stop, so no new decision is made. It is seen on core_reset_seen_link instead, a sync_cell of the core reset in the link domain that, unlike core_in_reset_link, is not held by the link reset and is cleared only with the FIFO pointers. A second link reset soon after the first therefore keeps the first one's records, and so does any number of link resets before the side runs again. Whenever core_reset_seen_link is high during a link reset's stop, the stop counts as a core reset's. For example, a core reset 0 to 11 link cycles after link_rst_n rises leaves every partial counter at 0, and two link resets 0 to 14 cycles apart after a cut cell count it once.

The uplink is open when uplink_open is set in the core (enabled, initialization done, no BIST), the core is out of reset and the link side has left reset. A nibble that arrives while it is closed is discarded, which is what the interface asks for while ulN_ready is low for any reason other than flow control. Flow control alone (uplink_accept low, uplink_open high) never discards a nibble. When uplink_accept and uplink_open change in the same core cycle, their two synchronizers can resolve one link cycle apart, so a nibble sent in the cycle in which ulN_ready turns may fall on either side.

ul_ready is a register launched on the rising edge of link_clk beside its pad. It is uplink_accept through a sync_cell, and it is low while core_in_reset_link or link_reset_echo is set. Its clear, uplink_ready_reset_n, falls at once when either core_rst_n or link_rst_n falls, so ulN_ready drops without waiting for a clock. This is the only register of the link side that a core-domain reset clears. It feeds only its pad.

After link_rst_n rises, ul_ready waits longest for link_reset_echo, which is the end of the link reset as the core sees it, brought back to the link side. The table counts rising edges of link_clk from the first one after the rise (edge 1, with link_clk at 10 ns and core_clk at 8.33 ns), once with every synchronizer resolving on time and once with each resolving one cycle late.

.. list-table::
   :header-rows: 1

   * - Step
     - On time
     - Each one cycle late
   * - u_link_sync releases link_reset_n
     - edge 2
     - edge 3
   * - u_accept_sync, u_open_sync and u_core_copy_link leave reset with it and give 1 two edges later
     - edge 4
     - edge 5
   * - u_link_copy_core clears link_in_reset_core on the second core edge after link_reset_n rises (the third if late)
     - 26.7 ns after edge 1 at the latest
     - 45.0 ns after edge 1 at the latest
   * - u_link_echo clears link_reset_echo on the second link edge after that (the third if late)
     - edge 4 or 5
     - edge 8
   * - ul_ready and open_shown turn high
     - edge 5 or 6
     - edge 9

The interface's bound of 9 link_clk cycles is the late column. uplink_accept and uplink_open are core registers that a link reset does not touch, so both synchronizers give 1 on the same edge, and open_shown turns together with ul_ready. A sof sent in the first cycle in which ulN_ready shows high is therefore taken, and one sent earlier is discarded with the rest of its frame. When flow control holds uplink_accept low, open_shown still turns on that edge and ul_ready stays low.

Headroom
~~~~~~~~

The interface lets the decoder send 16 valid nibbles after the first rising edge of link_clk at which it sees ulN_ready low. We count from the core cycle in which chip_control lowers uplink_accept. The sync_cell takes it at the next link edge (one edge later if its first stage goes metastable) and passes it on at the edge after that, the ready register turns at the third edge, and the pad delay of at most 8.0 ns lets the decoder see the low level at the fourth. Up to 5 nibbles can therefore be sent before the decoder reacts, and 21 nibbles in all after the core's decision.

These nibbles must find a buffer cell, because uplink_rx never refuses a nibble for flow control. At the decision, an uplink can hold up to one cell in the assembler's buffer (128 nibbles), up to 8 words in its FIFO (64 nibbles) and up to 7 nibbles in its word register. With the 21 nibbles still to come that is at most 220 nibbles, so at most two cells of one uplink still need a buffer cell. Four uplinks need eight, which the reserve of 12 free cells in the interface covers with four cells to spare for cells between their allocation and the pool count that chip_control compares. The same 8 FIFO words also let the assembler stop popping for up to 64 link cycles (76.8 core cycles) while it waits for a lookup and a write slot without losing a nibble.

Channel transmitter
-------------------

channel_tx (u_channel0 to u_channel3) has a core side, which fills its FIFO u_fifo, and a link side, which empties it onto the pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Connection in switch_core
   * - core_clk
     - in
     - core_clk
   * - core_reset_n
     - in
     - datapath_reset_n
   * - fifo_reset_core_n, link_in_reset_core, core_reset_echo
     - in
     - reset_control
   * - channel_reserve
     - in
     - matcher
   * - burst_valid, burst_first, burst_data[63:0], burst_beam[4:0]
     - in
     - read crossbar
   * - channel_ready
     - out
     - matcher
   * - count_cells
     - out
     - channel register block, counter cells
   * - link_clk
     - in
     - the multiplexed link clock
   * - link_reset_n, fifo_reset_link_n, core_in_reset_link
     - in
     - reset_control
   * - test_mode
     - in
     - test_mode
   * - dl_hold
     - in
     - dlN_hold
   * - dl_clk, dl_data[3:0], dl_valid, dl_sof
     - out
     - dlN_clk, dlN_data, dlN_valid, dlN_sof

Core side. Each burst word is pushed as {start_of_cell, word[63:0]}. The first word of a burst gets burst_beam in bits 63:59, which is the beam field (header bits 31:27) of the header in the upper half of word 0. A burst whose first word arrives while the link side is blocked is dropped whole, so the FIFO never holds the tail of a cell without its head. count_cells pulses one cycle after the eighth word of a cell is pushed. It therefore counts cells handed to the downlink, and a cell lost later in a link reset has been counted.

channel_ready is a register. The core side counts reserved words: 8 more for each channel_reserve pulse and one less for each burst word. The next value of channel_ready is high when the FIFO's free space, as seen through the read pointer synchronizer, less the word pushed in this cycle and less the reserved words after this cycle, is at least 8, and the link side is not blocked (link_in_reset_core and core_reset_echo both low). A reservation is therefore seen in channel_ready in the next cycle, and the matcher can reserve once per cycle without overbooking. The synchronized read pointer lags the real one, which only makes the space smaller.

With 12 words, channel_ready rises when no cell is reserved and at most 4 words are in the FIFO. The serializer then still has at least 64 link cycles of nibbles, 76.8 core cycles, or about 72 after the pointer synchronizer's delay. A reservation, its read slot and the read pipeline take about 30 core cycles before the first burst word arrives, so the channel runs gapless at line rate.

Link side. The serializer holds one 64-bit word and a nibble index. While dl_hold is low as seen through its sync_cell, it sends one nibble per link cycle, most significant first, with dl_valid on every nibble and dl_sof on the first nibble of a word that carries start_of_cell. In the cycle of a word's last nibble it pops the next word, so cells leave back to back with no idle nibble. Only a word that reaches an empty FIFO waits one cycle to be loaded. dl_data, dl_valid and dl_sof are registers beside the pads, launched on the rising edge of link_clk, and dl_clk is link_clk inverted by u_clock_inverter beside them.

dl_hold reaches the output registers through the two synchronizer stages alone. When it rises at the pin between edges 0 and 1, the first stage takes it at edge 1, the second at edge 2, and the output registers show dl_valid low from edge 3, so at most two more nibbles are sent. A hold can fall inside a cell, and the serializer goes on with the next nibble of the same word 3 cycles after dl_hold falls. When core_in_reset_link rises, the serializer drops its word and dl_valid falls at the next edge, because every cell in the switch is lost in a core reset.

Scan output. Scan chain N leaves on dlN_data[0]. u_scan_out_mux (scan_out_mux, one sg13g2_mux2_2 with select test_mode) sits between the dl_data[0] output register and its pad. Its scan input is tied low in the RTL, and the scan insertion step connects it to the last flop of chain N. No other logic may be put between an output register and its pad.

Clock-crossing FIFO
-------------------

cdc_fifo has parameters WIDTH, DEPTH, WORD_GATES and GATE_BITS. The storage is a register array written in the write domain and read through an AND-OR multiplexer in the read domain, with the first word falling through (read_valid with read_data, read_pop to take it). With WORD_GATES set (the channel FIFOs) each word is split into parts of at most GATE_BITS bits (8), and each part is written through a clock gate of its own whose enable is the push to that word. Each gate then drives its eight flops as a leaf of the core clock tree, so the gated flops sit no deeper in the tree than the others. The uplink FIFOs clear WORD_GATES and hold each word through a multiplexer instead, because gates in the link tree would push the ready outputs' clock past its 2.2 ns. The AND-OR form reads zero for an address past DEPTH, which only an illegal code could give, so the netlist and the simulation agree there. The write side reports write_space, the free words as it sees them. A push without space and a pop without read_valid are ignored.

.. list-table::
   :header-rows: 1

   * - Instance
     - WIDTH
     - DEPTH
     - Pointer states
     - Code bits
     - Codes used
   * - u_uplinkN.u_fifo
     - 34
     - 8
     - 16
     - 4
     - Gray codes 0 to 15
   * - u_channelN.u_fifo
     - 65
     - 12
     - 24
     - 5
     - Gray codes 4 to 27

Each pointer counts 2 x DEPTH states, so full and empty differ without a spare word. For a depth that is not a power of two we use the codes OFFSET to OFFSET + 2 x DEPTH - 1 of the reflected Gray sequence, with OFFSET = 2^(n-1) - DEPTH for n code bits. The reflected sequence is symmetric about its middle, so its codes i and 2^n - 1 - i differ only in the top bit, and the step from the last code back to the first changes one bit, as every other step does. We store each code XORed with the first code, so a cleared pointer and a cleared synchronizer both read zero and mean index 0. The Gray code register is the only state of a pointer: index, address and fill level are decoded from it, so a register that takes a changing input at a reset edge still holds a legal code.

Every pointer crosses as its code register through one sync_cell per bit (g_sync[i].u_write_code_sync in the read domain, g_sync[i].u_read_code_sync in the write domain). The word at the read address was written at least two read clock edges before its pointer step is seen, so the read multiplexer only ever selects a held word. This is the qualified scheme.

Reset rules
~~~~~~~~~~~

A reset of one domain must never change anything that the other, running domain reads. The pointers, their synchronizers and the storage are therefore cleared only by fifo_reset_core_n and fifo_reset_link_n, which are low only while core_rst_n and link_rst_n are both low. A domain's own reset does not clear them. Each side has a run condition instead:

.. list-table::
   :header-rows: 1

   * - Side
     - Runs when
     - Otherwise
   * - write
     - write_reset_n is high and write_block is low
     - pushes are ignored
   * - read
     - read_reset_n is high and read_block is low
     - read_valid is low and the read pointer is loaded from the synchronized write pointer in every cycle

While either domain is in reset the reader follows the writer and so empties the FIFO, and the writer adds nothing. The uplink FIFO is the exception for a link reset alone: its reader is never blocked, because the cell assembler pops the words left in the FIFO during the reset, discards them and counts the cells that they begin or end. The flush load does not depend on the old read pointer, so a pointer disturbed when a reset asserts near a clock edge is put right on the next cycle. The reader must stop flushing before the writer starts pushing again, or the first words after a reset would be lost. Each side learns of the other's reset only through reset_control's synchronized copies, and they are connected as follows.

.. list-table::
   :header-rows: 1

   * - FIFO
     - write_block
     - read_block
   * - uplink (link writes, core reads)
     - core_in_reset_link or link_reset_echo
     - never (read_reset_n is datapath_reset_n)
   * - channel (core writes, link reads)
     - link_in_reset_core or core_reset_echo
     - core_in_reset_link

If the reader's domain leaves reset last, its flush ends with its own reset, and the writer sees that reset end only a synchronizer later. If the writer's domain leaves reset last, the reader's flush ends when the writer's reset copy ends in the reader's domain. The writer waits for the echo, which is that copy brought back through one more synchronizer, so it starts at least two of its own cycles after the flush has ended. In either order no word pushed after a reset is flushed, so an access in the first cycle after a reset is handled normally.

In simulation the pointer synchronizers and the reset copies take the same number of cycles, so the order holds there even without the echo. The echo keeps it when a synchronizer's first stage resolves a cycle late.

A flush can move the read pointer by several steps at once, when it starts and whenever the writer was faster than the reader. The writer can then sample a mixed code for one cycle. That only happens while everything in the FIFO is being discarded, and the writer is blocked within two of its own cycles, after which the codes agree again.

A word pushed in the very cycle in which the writer's reset asserts may be damaged. The serializer takes it only before it sees the writer's reset and drops its word on core_in_reset_link. The cell assembler drops its partial cell on link_in_reset_core and discards every word that it pops after that, so a damaged uplink word can only change the partial count of that reset, by one.

A link reset also cuts a cell whose last word is still crossing. The assembler keeps a complete cell through link_in_reset_core, so a cell is safe if its last word is popped no later than the core edge on which link_in_reset_core rises, and otherwise its partial cell is dropped and counted. The last word is pushed on the link edge after its last nibble is sampled and popped on the third core edge after the push, or the fourth if the write code synchronizer resolves late. link_in_reset_core rises on the second core edge after link_rst_n falls. With the write code synchronizer late and the link copy on time, the cell is therefore lost only when link_rst_n falls less than one link cycle and two core cycles, 10 + 2 x 8.33 = 26.7 ns, after the edge that sampled its last nibble (18.3 ns with every stage on time). The interface gives this as 3 link_clk cycles. A wait for a bank write does not lengthen it. The assembler pops the words of an unfinished cell as soon as they are seen, and it holds a complete cell only while the FIFO takes the first words of the next one, which cannot be a whole cell in 8 words.

Resets
------

reset_control gives each domain its own synchronized reset and a copy of each other domain's reset. Every copy is a sync_cell in the receiving domain, cleared by that domain's own reset, whose input is the other domain's synchronizer output. A copy therefore reads in reset while its own domain is in reset, and it changes only on its own clock. In test_mode every output follows the pads directly (the copies as the inverted pad), so scan sees controllable resets. The selection is plain logic in front of the reset pins. It cannot glitch in use, because test_mode is static in every mode.

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Low or high while
   * - core_reset_n, link_reset_n, ring_reset_n
     - own
     - low from the pad's fall to 2 own cycles after its rise
   * - link_in_reset_core, ring_in_reset_core
     - core
     - high while the link (ring) reset is seen, and while core_reset_n is low
   * - core_in_reset_link, core_in_reset_ring
     - link, ring
     - high while the core reset is seen, and while the own reset is low
   * - core_reset_seen_link
     - link
     - high while the core reset is seen, and while fifo_reset_link_n is low
   * - core_reset_echo
     - core
     - high until core_in_reset_link has fallen and been synchronized back
   * - link_reset_echo
     - link
     - high until link_in_reset_core has fallen and been synchronized back
   * - fifo_reset_core_n, fifo_reset_link_n
     - core, link
     - low at once when core_rst_n and link_rst_n are both low, released 2 own cycles after either rises
   * - uplink_ready_reset_n
     - link
     - low at once when core_rst_n or link_rst_n is low, released 2 link cycles after both are high

The copies take their inputs from the synchronizer outputs, not from the pads, so a copy is released 2 cycles of the far domain after the far domain's own reset. The interface's minimum reset length of 640 ns is long enough for every copy here to be seen. The slowest, core_in_reset_ring, follows core_reset_n by two ring cycles, about 100 ns after the pad, and an echo takes about 60 ns.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronized by
     - Scheme
   * - core
     - link
     - uplink_accept, uplink_open
     - u_uplinkN.u_accept_sync, u_open_sync
     - synchroniser
   * - pin
     - link
     - dlN_hold
     - u_channelN.u_hold_sync
     - synchroniser
   * - link and core
     - core and link
     - FIFO pointer codes
     - u_fifo.g_sync[*].u_write_code_sync, u_read_code_sync
     - synchroniser (Gray)
   * - link and core
     - core and link
     - FIFO words (u_fifo.storage)
     - read address from the read pointer, which follows the write code synchronizer
     - qualified
   * - each domain
     - the others
     - reset copies and echoes
     - u_reset.u_*_copy_*, u_core_echo, u_link_echo
     - synchroniser
   * - pins
     - all
     - core_rst_n, link_rst_n, ring_rst_n
     - u_reset.u_core_sync, u_link_sync, u_ring_sync, u_fifo_core_sync, u_fifo_link_sync, u_ready_sync
     - reset

No synchronizer's first stage feeds anything but its second stage, and every pointer code and reset copy comes straight from a register. In the shift mode test_mode puts every register on core_clk and bypasses the reset synchronizers, so these paths are then ordinary.

Changes to the unit interfaces
------------------------------

The link side needs these additions to Resets and domain copies and to Control to the datapath in the specification:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - fifo_reset_n is given as two signals, fifo_reset_core_n and fifo_reset_link_n, with the same condition and a release synchronized in each domain
     - each pointer register is released on its own clock, and the reset pads reach only synchronizer chains
   * - new core_reset_echo (core) and link_reset_echo (link)
     - a FIFO writer that leaves reset last must wait until its reader has stopped flushing
   * - new uplink_ready_reset_n (link)
     - clears ulN_ready at once on either reset pad, with a synchronized release
   * - new uplink_open[3:0] from chip_control, set when the uplink is enabled, initialization is done and no BIST runs, as a register output
     - uplink_accept alone cannot tell flow control from the other reasons, and only those discard nibbles
   * - abort word[2] for a nibble lost while the uplink was closed
     - such a loss is neither an overflow nor a sof inside a cell
   * - the core sides of uplink_rx and channel_tx take datapath_reset_n, which must rise no later than one core cycle after core_reset_n
     - they belong to the datapath, which the end of BIST resets, and the FIFO order above counts on the reader's flush ending with core_reset_n

Unit tests
----------

Two self-checking benches cover the link side. Each ends with BENCH PASS or BENCH FAIL and has a watchdog. Both are built with Verilator (--binary --timing), with the kit's cell models for the wrapped cells.

tests/unit/cdc_fifo_tb.sv runs both FIFO shapes (uplink 8 x 34 from link to core, channel 12 x 65 from core to link) behind reset_control. It runs 48 phases, each with new random clock periods (5 to 15 ns), random push and pop rates, and one reset case at a random time: core alone, link alone, both together, and both overlapping in either order, at the minimum length of 640 ns or longer. Every word carries a sequence number and a check value. The bench fails on a damaged, repeated, reordered or unknown word, on a word lost without a reset since its push, on a word pushed after the resets had ended that is flushed, on a refused push (offered while blocked or full) that comes out, on a head word that changes without a pop, on write space that shrinks without a push, and on a pointer code that moves more than one bit outside a clear or a flush. After each phase a quiet drain must deliver every word pushed since the last reset.

tests/unit/link_tb.sv drives one uplink_rx and one channel_tx behind reset_control.

.. list-table::
   :header-rows: 1

   * - Case
     - Checked
   * - nibbles before the first sof
     - nothing reaches the FIFO
   * - frames of 1 to 3 cells with random gaps, and 4 cells at line rate
     - every cell arrives intact, no abort
   * - sof after 1, 7, 8, 37, 120 and 127 nibbles of a cell
     - one abort with word[1], the cut cell is lost, the next cell arrives
   * - FIFO full (assembler stopped), then a new frame
     - one abort with word[0], the rest of the frame is discarded, ul_ready stays high, the next frame arrives
   * - FIFO full and a new frame while the abort waits
     - the new cell is dropped too, then traffic resumes
   * - flow control in mid-cell
     - ul_ready falls within 4 link cycles, and the cell still arrives
   * - closed in mid-cell, a frame while closed, reopening
     - one abort with word[2], nothing sent while closed arrives, a sof one cycle before ul_ready shows high is discarded and one in its first high cycle is taken
   * - link reset, core reset and both, in mid-cell
     - ul_ready low at once with either pad and whenever a pad is low, a cell whose sof comes in the first cycle of ul_ready arrives
   * - link reset and core reset after 1, 2, 7, 8, 9, 37, 120 and 127 nibbles of a cell, the last one in the capture register
     - one cut record after a link reset of up to 8 nibbles, none after 9 or more and none after a core reset, and the next cell arrives
   * - a sof behind 1, 2, 7, 8, 9, 37, 120 and 127 taken nibbles, then a link reset
     - two cut records up to 7 nibbles, one from 8 on, and the next cell arrives
   * - a core reset 0 to 11 link cycles after a link reset has ended, with a cut cell or an overflow abort waiting
     - no cut record or abort popped after the core reset asserts, none before it up to 2 cycles, and the next cell arrives
   * - a second link reset 0 to 14 link cycles after the first has ended, behind 1 to 7 nibbles, alone or with a sof behind them
     - one or two cut records, and the next cell arrives
   * - a core reset inside a link reset, and one after it that a second link reset overlaps
     - no cut record, and the next cell arrives
   * - 8 cells through the channel
     - no idle nibble between back to back cells, count_cells once per cell after its last word, beam field written
   * - 25 holds at random times, most inside cells
     - dl_valid low from the third link edge and while hold is high, every cell intact
   * - link reset, core reset and both during channel traffic
     - channel_ready low while link_in_reset_core, 3 cells after the reset arrive whole
   * - test_mode
     - dl_data[0] comes from the scan input

.. list-table::
   :header-rows: 1

   * - Bench
     - Result
   * - cdc_fifo_tb, seeds 1 to 10
     - BENCH PASS
   * - link_tb, seeds 1 to 10
     - BENCH PASS

Each bench was also run against altered copies of the RTL, and each of these changes made it fail: pointers cleared by one pad only, no flush, a reader or writer that ignores its block, a wrong Gray offset, a space count one too high, a pop without a word, a write pointer cleared by its own reset, a missing start-of-cell or sof abort, ready cleared by the link reset only, a frame kept after an overflow, closed nibbles kept, a reversed nibble order, hold one stage later, reservations ignored, a wrong beam field, a gap between words, sof on every word, channel_ready ignoring the link reset, count_cells on the first word, no scan multiplexer, no abort word, and the open state one cycle early or late. Two changes cannot be seen in simulation: a reset copy taken without its synchronizer, and the read pointer cleared by its own reset (the copies still read "in reset" for two cycles after the release, and the flush puts the pointer right before anything is read).
