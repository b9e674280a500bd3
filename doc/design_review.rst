Design review
=============

The plan was reviewed twice against the requirements by reading it and working concrete cases through it. Each row below is a fault that was shown with a failing case, the fix now in the specification, and the test or run that covers it. A cover marked open has not landed yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - An uplink FIFO word had no cell marker, so a sof after word 10 of a cell made the assembler join two cells and misframe every later cell.
     - Uplink FIFO words carry start-of-cell and abort bits, downlink words carry start-of-cell. The assembler realigns on them.
     - bench run test=malformed
   * - R2
     - high
     - A core reset cleared only the FIFO read pointer, so stale words were popped as a cell, and a link reset made an empty FIFO look full.
     - Pointers are cleared only while both resets are low. A one-side reset empties the FIFO by loading the read pointer from the synchronized write pointer.
     - bench runs test=reset_link and test=reset_core, unit bench cdc_fifo_tb
   * - R3
     - high
     - A multicast head in one bank, accepted by four channels in one iteration, put four bursts on one bank in one slot.
     - Each bank accepts at most one grant per iteration, and only a grant accepted by both its beam and its bank stands.
     - matcher unit bench, bench run test=multicast
   * - R4
     - high
     - The outgoing label had no storage after the lookup, and two copies on one channel left identical.
     - The assembler writes the label into the header in its buffer. The matcher passes the beam with each grant and the channel writes it into the header.
     - bench run test=multicast
   * - R5
     - high
     - BIST enabled during traffic broke the macro's guard rule, and the all-zero words that March leaves decoded as valid empty entries.
     - BIST starts after a drain, the enables are low one cycle either side of A_BIST_EN changes, BIST ends with the core-reset sequence, and check bits are stored inverted.
     - bench run test=bist
   * - R6
     - high
     - A core reset cleared a ring read's reply while its acknowledge was in flight, and a ring reset let a half-captured write reach entry 0.
     - Registers of an open handshake are cleared only when the far side closes it. A handshake that meets a reset returns the error status.
     - ring unit bench, bench runs test=reset_core and test=reset_ring
   * - R7
     - high
     - Macro input hold at the slow corner (A_DIN 1.04 ns) exceeded a flop's clock-to-output, about 0.74 ns short on 584 pins.
     - The twelve macro clock pins are clocked about 1.0 ns ahead of their registers.
     - make clock-tree on the routed design (macros 0.80 to 0.96 ns ahead) and sign-off's hold at fast (+0.066 ns at the worst macro input), run record Routed design and whole sign-off runs
   * - R8
     - high
     - A falling-edge uplink capture put the port registers past the 0.5 ns bar and broke location-ordered scan chains.
     - Rising-edge capture with hold delay on each uplink input.
     - sign-off slack of the routed design in func and bist, scan shift check on the final netlist
   * - R9
     - medium
     - After power-up the uplinks opened onto a table of random contents.
     - The walk writes every entry empty, and per-uplink enable bits cleared by reset gate ulN_ready.
     - bench run test=reset_core
   * - R10
     - medium
     - At 24 beams the label has 2 bits, so connections share labels.
     - NUM_BEAMS is limited to 12 to 17 by an elaboration check.
     - elaboration check in conn_lookup
   * - R11
     - medium
     - An enqueue onto a beam of length 1 beside the dequeue of its last descriptor linked a descriptor into the free list that was still queued.
     - Enqueue and dequeue of one beam are decided together from its registers, and the head's next pointer is a register.
     - queue pipeline model, bench run test=workload
   * - R12
     - medium
     - ulN_ready through a 16 mA pad into 10 pF missed its budget at 3 ns of link insertion.
     - link_clk insertion at most 2.2 ns and IOPadOut30mA on every output.
     - make clock-tree (link_clk insertion 2.045 ns) and sign-off slack of the routed design at the pins
   * - R13
     - medium
     - The 32,000 instance estimate left out the clock tree, ties, reset buffering and hold cells.
     - These are counted, and NUM_BEAMS is set from the first placement.
     - run record First placement at full size
   * - R14
     - medium
     - With the bank array flush with the south edge, south uplink pads had a macro behind them.
     - ul2 and ul3 sit on the west half of the south side, with a band of rows under the banks for their receivers.
     - floorplan check and the placement picture
   * - R15
     - medium
     - The plan had the top metal directions swapped against the technology LEF.
     - TopMetal1 vertical and TopMetal2 horizontal, with TopMetal1 sized for the north-south current.
     - sign-off ir and make power-grid, run record Routed design and whole sign-off runs
   * - S1
     - high
     - Beam and bank accepted different grants of the same beam forever, so no grant stood and the matcher hung.
     - A bank chooses only among grants that their beams have accepted, so every iteration with a grant keeps one.
     - matcher unit bench, bench run test=multicast
   * - S2
     - high
     - A link reset asserted asynchronously into core logic that kept running, which could lose a cell or a reference count.
     - Logic that keeps running sees other domains' resets only through synchronizers, in assertion and in release. Only ulN_ready is forced low at once.
     - bench run test=reset_link, unit bench cdc_fifo_tb
   * - S3
     - high
     - An uncorrectable error in a descriptor or reference count word had no defined action, so lists could cross or hang.
     - The queue manager stops, records a sticky status bit and restarts the datapath with the initialization walk.
     - bench run test=ecc
   * - S4
     - medium
     - A table write accepted after reset was erased by the initialization walk.
     - Table accesses before initialization ends return the error status and do nothing, and the scrubber waits for the walk.
     - bench run test=reset_core
   * - S5
     - medium
     - Scan capture was timed in no mode, so hold between the core tree and the link tree behind its mux went unchecked.
     - A capture timing run with test_mode 1, scan_en 0 and no crossing exceptions.
     - constraints/capture.sdc, the ECO's capture hold repair and make capture-timing, run record Capture repair and
       whole sign-off run
