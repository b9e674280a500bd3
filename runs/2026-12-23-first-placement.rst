First placement at full size
============================

The whole RTL, with every unit at full size, was synthesized and placed on the planned floorplan at NUM_BEAMS 16 and 12, to set NUM_BEAMS from the placed instance count. Both runs used the flow of this commit through detailed placement, with the scan flops swapped in and the chains still open.

.. list-table::
   :header-rows: 1

   * - NUM_BEAMS
     - Synthesized cells
     - Registers
     - Placed instances
     - Core
     - Die
     - core_clk WNS
     - link_clk WNS
     - ring_clk WNS
   * - 16
     - 73,874
     - 16,472
     - 86,401
     - 2434.6 um square
     - 3.195 mm
     - +0.491 ns
     - +2.114 ns
     - +6.660 ns
   * - 12
     - 70,661
     - 15,931
     - 83,091
     - 2412.0 um square
     - 3.172 mm
     - +0.496 ns
     - +2.646 ns
     - +6.636 ns

Each beam costs about 830 placed instances, so no value from 12 to 17 comes near the planned 32,000. The register count is close to the plan's estimate (12,000 before scan and the ring's handshake registers), but the logic around it is about three times the estimate: the two 64-bit crossbars, the read multiplexers of the FIFOs and cell buffers, and the register ring's read multiplexers together give about 15,000 AND-OR cells and 17,700 inverters at NUM_BEAMS 12. NUM_BEAMS is set to 12, the value nearest the plan, and the plan's size is corrected to about 83,000 placed instances. Nothing was added or cut to move the count. The standard cells need 1.50 mm2 against the planned 1.0, so the 52% outline gives a die of 3.17 mm instead of 2.9 mm.

The core clock meets at placement with about 0.5 ns to spare. The worst core path is a bank's read data into its capture register. The recovery path of the datapath reset runs through a chain of 40 small buffers that timing repair strung on the reset net, which still meets (+0.17 ns) but wants a buffered reset tree before the clock tree is built.

::

    group            wns_ns       tns_ns    failing
    core_clk          0.496        0.000          0
    dl0_clk          -3.716      -21.444          6
    link_clk          2.646        0.000          0
    ring_clk          6.636        0.000          0
    asynchronous      0.172        0.000          0

The forwarded clocks dl0_clk to dl3_clk show about -3.7 ns. With ideal clocks the generated clock on the output pad gets no pad delay, while the data goes through its 30 mA pad into 10 pF (about 4 ns), so this figure does not judge the budget. It is open until the forwarded clock path is timed with its real delay.

Not run: clock tree, routing, extraction, IR, DRC, LVS, and every sign-off check but the early one.
