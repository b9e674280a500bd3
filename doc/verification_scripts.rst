Verification scripts
====================

Three short simulations cover what the sign-off testbench does not. The first runs the chip top cell_switch from
power-up in four states and looks for an unknown value at a control output. The second shifts a pattern through the
four scan chains of a stitched netlist of cell_switch. The third measures the lookup latency of switch_core. They run
with the kit's cell and SRAM models (SRAMs with FUNCTIONAL defined), the first two with its pad models as well, and
with every cell at zero delay because specify blocks are left out. The kit's Verilog models, UDPs included,
are read as they are, so no cell models have to be made from the Liberty files. Each bench ends with a verdict line of
its own, and each script exits with 0 when the check passed, 1 when it failed and 2 when it could not be run. A
fourth script judges the supply grid from the files of a sign-off run, with the same exit codes.

Four-state run from power-up
----------------------------

``scripts/four_state_check`` runs ``tests/four_state_tb.sv`` on the RTL (``rtl/*.sv``) or, with ``--netlist``, on a
netlist of cell_switch, which may be synthesized or written from a layout stage. The bench works as follows.

#. Every input is at a known level from time 0, with test_mode and scan_en at 0.
#. core_clk, link_clk and ring_clk run at 8.333, 10 and 40 ns, each starting at a phase drawn from the seed.
#. The three resets are low together from time 0 to 640 ns, the minimum length of the interface, and rise together.
#. Eight ring frames follow, listed below. They enable every uplink, write table entry 5 to beams 0 to 3 and let
   channel n serve beam n.
#. Once the table write has been sent, every uplink sends three one-cell frames to entry 5 at line rate, pausing
   while ulN_ready is low. Every cell therefore leaves once on each channel.
#. dlN_hold pulses high 24 times, at random times that are not aligned to any clock.
#. The run ends 2,200 core cycles after the resets rise.

.. list-table::
   :header-rows: 1

   * - Frame
     - Node, operation, address
     - Expected reply
   * - 1
     - 0, read, 0x000 (identity)
     - status 01 and data 0, the first reply after the ring reset
   * - 2
     - 0, write, 0x001 (uplink enable 0xF)
     - status 01 with the identity read by frame 1, 0x4353 in bits 31:16 and 16 in bits 7:0
   * - 3
     - 10, write, 0x005 (beam mask 0x000F, label 0x155)
     - status 01
   * - 4 to 7
     - 5 to 8, write, 0x000 (beam map of channel n, bit n)
     - status 01
   * - 8
     - 10, no operation
     - status 01 for the table write of frame 3, which shows that it came after initialization

The rule
~~~~~~~~

A control output must read 0 or 1 at every sample point from the third rising edge of its clock after the resets
rise. The reset synchronizer releases its domain at the second edge, and the domain's registers first run at the
third. dlN_data is held to the same rule at every sample point where dlN_valid reads 1.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock
     - Sample points
   * - ulN_ready, dlN_valid, dlN_sof, dlN_clk, and dlN_data while dlN_valid is 1
     - link_clk
     - 2.5 and 7.5 ns after every rising edge, so both halves of dlN_clk are seen
   * - ring_out
     - ring_clk
     - 10 and 30 ns after every rising edge

A quiet chip would meet this rule, so the bench also fails unless the run reached its steps: at least 3,000 link and
700 ring samples, at least 1,500 rising edges on every dlN_clk, ulN_ready high on every uplink with nibbles sent,
the eight ring replies as listed, and a cell on every downlink. A stand-in queue manager holds no cell, so
``--no-cells`` (``+no_cells``) drops the last condition while one is used.

In the RTL the reset pads start low at time 0 without a falling edge, so no register is cleared before the first
clock edge, and dlN_valid and dlN_sof read X until the first rising edge of link_clk. The netlists are known from
time 0. Either way this lies before the checked window.

Scan shift
----------

``scripts/scan_shift_check`` runs ``tests/scan_shift_tb.sv`` on a stitched netlist. Chain N enters on ulN_data[0] and
leaves on dlN_data[0] through scan_out_mux. The bench holds test_mode and scan_en at 1, the resets high, link_clk and
ring_clk low and every other input low, and it runs core_clk at 40 ns. The scan inputs are driven and the scan outputs
sampled at the falling edge, 20 ns after the rising edge, as the shift constraints give. Every chain gets its own
pattern, in this order:

#. zeros, to flush every chain (the longest expected chain plus 16),
#. a single one,
#. 256 random bits,
#. zeros, to bring the random bits out (the longest chain plus 16).

A chain passes when the shifts between its one going in and coming out equal its expected length, and when every bit
that comes out after the expected length equals the bit shifted in that many shifts earlier. The comparison is exact,
so an unknown bit counts as a difference. The four measured lengths must then lie within one flop of each other.
Because every chain has its own random bits, a link swapped between two chains shows as differing bits even where the
lengths happen to match.

The expected lengths come from the chain file that the scan stitching writes, ``build/flow/scan_chains.txt``, or as
four numbers. The chain file has one line per chain, and ``#`` starts a comment:

.. code-block:: text

   # chain length first_flop last_flop
   chain0 4103 u_core.gen_channel[0].u_channel.burst_taken$_DFFE_PP0P_ u_core.gen_uplink[0].u_assembler.buffer[91]$_DFFE_PP0P_

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - name
     - chain0 to chain3, exactly one line each, chain N on ulN_data[0] and dlN_data[0]
   * - length
     - number of scan flops from the scan input to the scan output
   * - first_flop, last_flop
     - instance names as the netlist has them, without the Verilog escape. The script checks that both are in the
       netlist.

Note that a netlist whose nets are declared as wide vectors makes the shift run very slow, since every change of one
bit wakes every reader of the vector. Four chains of 1,000 flops on vector nets took 37 s, against 0.5 s on scalar
nets. Synthesis and the layout tool both write scalar nets.

Lookup latency
--------------

``scripts/lookup_latency_check`` runs ``tests/lookup_latency_tb.sv`` on switch_core from the RTL and checks the
lookup budget of Lookup and assembly, section Lookup pipeline, without contention. The cycle in which an assembler
pops a header word from its uplink's FIFO (fifo_pop high with start_of_cell set and abort clear) counts as cycle 1. The
result has arrived in the cycle in which the assembler takes lookup_valid into its result register (entry_mask,
entry_error and result_known), the register from which the queue manager later gets enqueue_mask. The figure is the
number of that cycle, 6 in the table of that section. The bench samples at the falling edge of core_clk and
reads these signals by their hierarchical names.

The enqueue itself waits for the whole cell and its bank write, 153 to 164 cycles after the header's pop in a copy of
the bench that printed it. The check does not time it, but every enqueued mask must equal the entry's mask, so the
result that was timed is the one that reaches the queue manager.

The bench sets the chip up over the register ring and then sends cells as follows.

#. core_clk, link_clk and ring_clk run at 8.333, 10 and 40 ns, and the three resets rise together at 640 ns.
#. Ring frames read the identity, turn the scrubber off (node 12, 0x009 = 0), enable every uplink and write table
   entry 5 with beam mask 0x005 and label 0x155 at the NUM_BEAMS that the identity gives. The entry is read back
   before any cell is sent.
#. Each uplink in turn, from 0 to 3, sends three one-cell frames to entry 5 at line rate. The next uplink starts after
   the three enqueues of the one before.

Every measurement window must be free of contention. From the pop to the result no other uplink may request a lookup,
node 10 and the scrubber may not request the table, and the table must see exactly one access. The bench prints one
line per measurement and a summary line with the worst figure. It fails when a figure exceeds the limit (6 unless
``--limit`` gives another), when a result or enqueued mask is wrong, when a window saw contention, when fewer than 12
measurements or enqueues were made, or when the watchdog ends the run at 80 us. With ``--patch FILE`` the check runs
on a copy of rtl/ with the patch applied in the build folder. The script also reads the worst figure from the summary
line and compares it with the limit, and a run without a verdict and a summary line exits with 2.

Core clock tree
---------------

``make clock-tree`` times the final database in func at the slow corner on the parasitics that the last sign-off run
extracted (``parasitics/slow_1p08V_125C.spef`` of its output folder), since the layout tool's own extraction counts
the metal of each input pad's outside pin into the port net, which sign-off leaves out. The flow's clock report then
gives each clock's insertion (latest arrival at a register), skew and mean arrival, with the link and ring registers
left out of core_clk, and each macro's lead on the mean core register arrival. ``scripts/clock_tree_check`` holds
core_clk to 3.5 ns of insertion and 0.7 ns of skew and every macro's lead to 0.8 to 1.2 ns. A missing file, an
unparsed line or fewer than twelve macros give status 2. ``tests/cases/clock_figures_late.txt`` has 3.72 ns of
insertion and must fail it (``make fault-clock-tree``).

On the routed design (build of the run record Routed design and whole sign-off runs) the check gave core_clk 3.168 ns
of insertion and 0.602 ns of skew, and macro leads of 0.803 to 0.963 ns. link_clk's insertion was 2.045 ns.

Scan capture timing
-------------------

Sign-off does not time scan capture, so ``make capture-timing`` times the final database in the capture mode
(``constraints/capture.sdc``) at the slow and at the fast corner, each in a session of its own on the parasitics that
the last sign-off run extracted for that corner. ``scripts/capture_timing_check`` reads the summary table at the head
of each report and fails on a negative worst slack of any group, setup or hold. A missing report, a table without
both setup and hold rows or an unparsed line give status 2. ``tests/cases/capture_timing_hold_miss.txt`` is the
table of the routed layout before the capture repair, with all 256 channel FIFO reads missing hold at fast by up to
0.404 ns, and must fail it (``make fault-capture-timing``).

Supply grid at the power virus
------------------------------

The static drop on VDD and VSS must stay within 2% of the supply at 1.25 times the power virus, and the supply current
density under 70% of the technology LEF's DCCURRENTDENSITY at that load. Sign-off judges the drop at the virus itself
against 1.6% and leaves current density to the project. ``scripts/power_grid_check`` reads what the sign-off ir check
writes into its run folder (``ir/NET.voltage.csv``, ``ir/NET.current.csv`` in amperes, ``report.json`` and the layout
in ``layout/final.def``) and scales drop and current by 1.25, because a static solution is linear in the load current.
The power virus is the heavier of the two bench runs that stress the chip, memory BIST on all twelve macros
(``+test=bist +seed=10``) and line-rate broadcast of alternating-bit payload (``+test=broadcast +seed=11``). Each
prints FIGURE lines for the start and end of its active part, which give the power window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Taken from
   * - supply
     - report.json's drop item of the power net, which names the worst instance and its share. With that instance's
       voltage in the voltage file it gives the supply (1.2000 V on the typical corner). The ground net's item must
       agree within 0.2%. A net whose median pin voltage is below half the highest is a ground net.
   * - drop
     - supply minus pin voltage on a power net, pin voltage on a ground net, over every pin of the voltage file. Filler
       pins count, since they sit on the same rails.
   * - wire width
     - the current file holds the two nodes and the current of each segment but no width, so the width comes from the
       layout: special wiring, supply pins and the metal of placed vias, where the widest shape that holds the segment
       counts, and the supply pins of placed cells, pads and macros from the LEFs given with ``--cell-lef``
   * - cuts
     - the via's cut count from the DEF's VIAS section or the technology LEF. The solver joins a via array over k of
       its nodes, so each connection stands for cuts / k cuts.

A segment on a routing layer is judged by current / (width x limit) and a via connection by current per cut over the
limit. The solver also joins every cell pin in the rows to the rail by short slanted segments, which stand for the
cell's own pin metal. These are printed apart and not judged, since the library owns that metal. Pads and macros are
judged with the grid. A segment that lies on no wire, via or pin of its net, a layer that the LEF does not have or
that has no DCCURRENTDENSITY, a malformed line and a missing file all end the check with status 2.

The script prints the worst drop of each net in mV and percent with its place, then for every layer the worst share
of the LEF limit, where it lies, the current and width or cuts, and how many segments exceed the density limit, and
finally a FAIL line for each violation or one PASS line. With ``--maps DIR`` it writes ``NET.drop.png`` and
``NET.density.png``, 800 pixels square with a legend strip below, in tiles of 1/160 of the die (19.8 um). The drop map
runs from 0 to the drop limit and the density map from 0 to the density limit, each over all layers. Tiles above the
limit are magenta, and dark grey tiles hold no pin or segment. A run on the whole chip takes about 70 s.

Layout against netlist by the kit's deck
----------------------------------------

Sign-off's LVS step cannot run on this layout within the machine's memory (signoff/pending), so ``make kit-lvs`` runs
the kit's own KLayout LVS deck in deep mode on the final GDS of a build. ``flow/lvs_netlist.tcl`` writes the final
database as a CDL netlist with the fill cells, taking each cell's port order from the netlists that the deck then
reads: the kit's standard cells, its pad cells' SPICE view (the deck cannot read the resistors of their CDL view),
the two SRAMs and ``flow/bondpad_70x70.cdl``, a bond pad of one terminal and no device. ``scripts/kit_lvs_check``
joins these into one netlist, leaving out a subcircuit that an earlier file already defines (the two SRAMs share
cells), runs the deck and reads its verdict from the deck's log. A match gives status 0, a mismatch status 1, and a
missing file, a crash or a log without a verdict status 2.

The deck compares devices, their connections and the labelled top-level ports. Unlike sign-off, it does not first
hold the GDS to the database. ``tests/cases/kit_lvs_inverter.cdl`` describes the kit's inverter
sg13g2_inv_1, and must pass against the kit's cell layout; ``kit_lvs_inverter_swapped.cdl`` swaps the gate and drain
of its n-channel transistor, and must fail (``make fault-kit-lvs``).

Layer density
-------------

Sign-off's drc check runs the kit's density deck after the other decks, on one thread, and on this layout it does not
end within a session (signoff/pending). ``make density`` stands in for that deck: ``scripts/density_check`` judges the
final GDS of a build against the kit's density rules, with the rule values read from the kit's rule files at run time.

.. list-table::
   :header-rows: 1

   * - Item
     - How it is taken
   * - material
     - as the kit's deck joins it: Activ with its filler and mask, GatPoly with its filler, each metal with its filler
       and without its slits, LBE alone
   * - chip area
     - prBoundary if the layout has one, else the seal ring's boundary (EdgeSeal.boundary), else the extent, as in
       the kit's deck; on this chip the seal ring's boundary, the die outline
   * - global rules
     - AFil.g, AFil.g1, GFil.g, M1.j to M5.j, M1.k to M5.k, TM1.c, TM1.d, TM2.c, TM2.d and LBE.i, as area over the
       chip area
   * - window rules
     - AFil.g2, AFil.g3 and M1Fil.h to M5Fil.k in windows of 800 um at a 400 um step from the chip's lower left, with
       the extra column, row and corner windows that end on the right and top edges where the step falls short, as
       the kit's deck places them
   * - area
     - the merged material in tiles of 100 um (a quarter of the step, ``--split``) on KLayout's tiling processor, over
       several threads; a window's area is the sum of its 64 tiles

The kit's slit rule for wide metal plates (Slt.i) is not part of the check. A window on the limit counts as passing.
The script prints each rule's limit and worst figure, then a FAIL line for each failing window or global figure, or
one PASS line; a missing file, a missing rule value, a tile that did not come back or a window outside the chip end
it with status 2. ``tests/cases/density_layout.py`` writes the test layouts: a 2,100 um chip whose layers are half
covered by stripes, and the same chip with Metal3 cleared under its top right 600 um. Only the extra corner window
at (1,300, 1,300) um then falls under M3Fil.h (21.9% against 25%). The check must pass the first and fail the second
on that window, and the kit's density deck must mark M3Fil.h once on the second (``make fault-density``).

Running the checks
------------------

``scripts/checks.mk`` gives the targets below. Everything runs from the project root, the build files go to
``build/checks/``, and the simulator command is the make variable SIM, which takes a file list after ``-f``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``four-state``
     - the four-state run on the RTL
   * - ``four-state-netlist NETLIST=FILE``
     - the four-state run on a netlist
   * - ``scan-shift NETLIST=FILE CHAINS=FILE``
     - the scan shift, CHAINS being the chain file (``build/flow/scan_chains.txt`` by default) or four lengths in quotes
   * - ``scan-shift-example``
     - the scan shift on the example netlist of tests/cases
   * - ``lookup-latency``
     - the lookup latency of the RTL, against LOOKUP_LIMIT (6 by default)
   * - ``capture-timing SIGNOFF_RUN=DIR``
     - the capture mode of the final database on that sign-off run's parasitics at slow and fast
   * - ``power-grid SIGNOFF_RUN=DIR``
     - the supply grid check on a sign-off run folder (``build/signoff/cell_switch`` by default), maps in
       ``build/checks/power_grid/``
   * - ``kit-lvs BUILD=DIR``
     - the kit's LVS deck on that build's final GDS and database (after ``make gds`` or ``make eco``), results in
       ``DIR/kit_lvs/``
   * - ``density BUILD=DIR``
     - the layer density of that build's final GDS, report in ``build/checks/density/``
   * - ``check-faults``
     - every check on its bad input, passing only when each of them fails there for the planted reason

CHECK_SEED sets the seed (1 by default). EXTRA_RTL adds files to the RTL, such as a stand-in for a module whose RTL is
not written yet, and implies ``--no-cells``, as NO_CELLS=1 does for a netlist made with one.

Bad inputs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input in tests/cases
     - Required failure
   * - four-state
     - ``four_state_no_result_reset.patch``, applied to a copy of rtl/ in the build folder, which takes the reset
       value off ring_node's result register
     - status 1 with ring_out unknown, while the same run without the patch shows no unknown ring_out
   * - scan shift
     - ``scan_example_cut.patch``, applied to a copy of scan_example.v in the build folder, which makes the third
       flop of chain 2 shift its own output, as before stitching
     - status 1, and the one never comes out of chain 2
   * - scan shift
     - ``scan_example_swapped.patch``, applied in the same way, which swaps the tails of chains 1 and 3 after the
       second flop
     - status 1, and the bits of chain 1 differ
   * - lookup latency
     - ``lookup_latency_extra_stage.patch``, applied to a copy of rtl/ in the build folder, which registers
       lookup_valid and the result bus once more in conn_lookup
     - status 1 with the worst figure over the limit, while the same check on the RTL passes
   * - capture timing
     - ``capture_timing_hold_miss.txt``, the fast corner's table of the routed layout before the capture repair
     - status 1, with core_clk hold at -0.404 ns on 256 endpoints
   * - supply grid
     - ``power_grid_bad/``, a run folder of a 100 um die with one rail and one strap per net, whose current and
       voltage files are a few lines in the sign-off's format
     - status 1, with one VDD Metal1 segment at 85% of the LEF limit and a VSS drop of 2.08%, both at 1.25 times the
       load
   * - kit LVS
     - ``kit_lvs_inverter_swapped.cdl``, the kit's inverter with its n-channel gate and drain swapped, against the
       kit's layout of that cell
     - status 1, the netlists do not match, while ``kit_lvs_inverter.cdl`` matches
   * - layer density
     - ``density_layout.py --sparse``, a 2,100 um chip with Metal3 cleared under its top right 600 um
     - status 1 on M3Fil.h in the corner window at (1,300, 1,300) um, while the same chip without the clearing passes;
       the kit's density deck marks M3Fil.h once on it

``scan_example.v`` is the good input. It holds four chains of sg13g2_sdfrbp_1 (5, 5, 4 and 5 flops) between the
chip's scan pads, on the link clock multiplexer and through the scan output multiplexers, and
``scan_example_chains.txt`` describes them. The four-state fault does not need a passing RTL, because its reference
run only has to be free of the planted fault.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - four-state on the RTL, seeds 1 to 3
     - FAIL. dl0_data, dl1_data and dl2_data read X while valid, first at 15,145.8 ns (seed 1), in every cell read
       from banks 4 to 7. In write_xbar, take_source has 4 entries (``logic [3:0][1:0]``) but is indexed by bank 0 to
       7, so the route source of banks 4 to 7 is unknown and those banks are written with X.
   * - four-state on the RTL with take_source widened to 8 entries in a build copy, seeds 1 to 3
     - PASS, cells on all four downlinks (632 to 1,792 samples with dlN_valid high)
   * - four-state on build/flow/synth.v, and on a netlist written from the detail placement (scan flops, chains open)
     - PASS. Synthesis gives the out-of-range select a defined value, so the netlists show no unknown. The wrong
       routing is then a functional fault, which this check does not see.
   * - four-state on the RTL before the queue manager existed, with a stand-in of constant outputs
     - PASS with ``--no-cells``, and also on a netlist synthesized from it
   * - four-state with the bad patch, on the RTL and on a netlist synthesized from the patched RTL
     - FAIL as required, ring_out unknown from 2,016.1 ns in the first reply of every node
   * - scan shift on scan_example.v
     - PASS, lengths 5, 5, 4 and 5
   * - scan shift on scan_example.v with scan_example_cut.patch and with scan_example_swapped.patch
     - FAIL as required
   * - scan shift on a trial stitch of a synthesized netlist (16,411 flops, chains of 4,102 and 4,103)
     - PASS in 2 s, and FAIL with one expected length off by one
   * - scan shift on the placed netlist, whose chains are not stitched yet
     - FAIL as expected, since the walking one comes out of no chain
   * - lookup latency on the RTL (``make lookup-latency``)
     - PASS, 6 cycles in each of the 12 measurements, three on every uplink, with NUM_BEAMS 12
   * - lookup latency with the extra stage (``make fault-lookup-latency``)
     - FAIL as required, 7 cycles in each of the 12 measurements. The cells were still enqueued with the right mask.

   * - power of memory BIST on all twelve macros, from bist_start_ns to bist_end_ns (214,913 to 307,713 ns), on the
       first routed layout
     - 243.5 mW, the power virus
   * - power of line-rate broadcast, from broadcast_start_ns to broadcast_end_ns (73,328 to 152,728 ns), same layout
     - 181.3 mW
   * - supply grid on the ir run of that layout at the BIST power (``make power-grid``)
     - PASS. At 1.25 times the load VDD drops 7.94 mV (0.66%) near (1316, 1217) and VSS 16.8 mV (1.40%) at
       (1566.3, 654.2), in the narrow rows between the SRAM banks. The worst density is 46.4% on a VSS Metal1 rail at
       (2791.3, 1508.2) near the east edge, and no layer above Metal1 exceeds 22%. Cell pins in rows reach 72.3%
       at (2749.6, 1508.1), which is not judged.
   * - supply grid on the bad run folder (``make fault-power-grid``)
     - FAIL as required
   * - layer density on the test chips (``make fault-density``)
     - PASS on the half-covered chip; FAIL as required on the cleared one, M3Fil.h 21.88% in the corner window,
       where the kit's density deck marks M3Fil.h once too
   * - layer density of the committed GDS with its first metal fill (``make density``, 53 min on 8 threads)
     - FAIL: 44 windows of Metal1 to Metal5 under 25%, down to 15.52% on Metal2 at (1600, 1600) um, over the logic
       area; every global rule passed (run record Metal fill for the density windows)
   * - layer density of the committed GDS with the new metal fill (55 min)
     - PASS, 30 of 30 rules; Metal2's worst window 28.89%, Activ 35.71% and GatPoly 15.42% of the chip
   * - layer density of the GDS with clock gates on the FIFO and buffer storage (88 min on 4 threads)
     - PASS, 30 of 30 rules; Metal2's worst window 29.59%, Activ 35.66% and GatPoly 15.40% of the chip
   * - scan shift and four-state on the final netlist of that layout
     - PASS, chains of 3,983, 3,983, 3,984 and 3,983 flops, every bit equal; no control output unknown
   * - clock tree and scan capture timing on sign-off run 24's parasitics (``make clock-tree``,
       ``make capture-timing``)
     - PASS; core_clk insertion 3.118 ns, skew 0.593 ns, macros 0.91 to 0.95 ns ahead; capture hold +0.073 ns at
       fast and +0.282 ns at slow
   * - supply grid on sign-off run 25's ir files at the BIST power (171.7 mW)
     - PASS. At 1.25 times the load VDD drops 6.29 mV (0.58%) and VSS 9.55 mV (0.88%); no supply wire or via over
       70% of its limit
   * - layer density of the present GDS (partial count fix, 3 h 9 min on 4 threads beside sign-off runs)
     - PASS, 30 of 30 rules; Metal2's worst window 29.44%, Activ 35.56% and GatPoly 15.36% of the chip
   * - scan shift and four-state on the final netlist of the present layout (partial count fix)
     - PASS, chains of 3,993 and 3,994 flops, every bit equal; no control output unknown
   * - clock tree and scan capture timing on sign-off run 32's parasitics
     - PASS; core_clk insertion 3.106 ns, skew 0.630 ns, macros 0.94 to 1.01 ns ahead, link_clk insertion 2.022 ns;
       capture hold +0.091 ns at fast and +0.309 ns at slow
   * - supply grid on sign-off run 33's ir files at the BIST power (172.0 mW)
     - PASS. At 1.25 times the load VDD drops 6.12 mV (0.57%) and VSS 11.03 mV (1.02%); no supply wire or via over
       70% of its limit
   * - scan shift and four-state on the final netlist of the present layout (second link reset fix)
     - PASS, four chains of 3,994 flops, every bit equal; no control output unknown
   * - clock tree and scan capture timing on sign-off run 36's parasitics
     - PASS; core_clk insertion 2.635 ns, skew 0.542 ns, macros 0.85 to 0.92 ns ahead, link_clk insertion 1.889 ns;
       capture hold +0.080 ns at fast and +0.298 ns at slow
   * - supply grid on sign-off run 37's ir files at the BIST power (170.8 mW)
     - PASS. At 1.25 times the load VDD drops 6.09 mV (0.56%) and VSS 9.13 mV (0.85%); no supply wire or via over
       70% of its limit
   * - layer density of the present GDS (second link reset fix, 3 h 32 min on 4 threads beside sign-off runs)
     - PASS, 30 of 30 rules; Metal2's worst window 29.00%, Activ 35.54% and GatPoly 15.31% of the chip

The early simulations took under 3 s each. No run used SDF timing or a random start state.
