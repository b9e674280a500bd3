Scan chains and clock trees
===========================

The placed design at NUM_BEAMS 12 was stitched into four scan chains, given its three clock trees and repaired for hold in the functional and shift modes. Timing is on placement wire estimates, slow corner for setup and fast corner for hold, with 5% OCV. Nothing was routed.

The first placement had reported the forwarded clocks dl0_clk to dl3_clk at about -3.7 ns, because with ideal clocks the generated clock on the output pad had no pad delay while the data had about 4 ns. Before the tree each forwarded clock now starts at its clock inverter's input as a leaf of the ideal link tree and is propagated through the placed inverter and pad. Setup then read +0.06 to +0.16 ns at placement, and after the tree, with the port-defined clock fully propagated as sign-off times it, +0.56 to +0.74 ns. The downlink output registers, scan-out muxes and clock inverters are kept from repair, which had shrunk a mux and put inverter pairs before a pad, costing 0.5 ns.

The twelve macros' clock pins were taken off the core tree and given their own small tree from an earlier tap, so that they lead their registers as the macros' input hold needs. Built together with the core tree, the link and ring trees came out at 2.25 to 2.43 ns, over the 2.2 ns target, so they are built on their own from their clock muxes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion (slow)
     - Skew
     - Target
   * - core_clk
     - 13,382
     - 3.238 ns
     - 0.476 ns
     - 3.5 ns, 0.7 ns
   * - link_clk
     - 1,730
     - 2.143 ns
     - 0.296 ns
     - 2.2 ns
   * - ring_clk
     - 819
     - 2.044 ns
     - 0.262 ns
     -
   * - macro clock pins
     - 24
     - 0.92 to 0.95 ns ahead of their registers
     -
     - about 1.0 ns ahead

::

    group        check      wns_ns       tns_ns    failing
    core_clk     setup       0.663        0.000          0
    dl2_clk      setup       0.559        0.000          0
    link_clk     setup       2.509        0.000          0
    ring_clk     setup       4.256        0.000          0
    core_clk     hold        0.100        0.000          0
    link_clk     hold        0.159        0.000          0
    ring_clk     hold        0.163        0.000          0

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - After the trees and hold repair
   * - core_clk setup WNS (slow)
     - +0.496 ns, ideal clocks
     - +0.663 ns
   * - Worst downlink setup
     - -3.7 ns, not meaningful
     - +0.559 ns
   * - Hold WNS (fast)
     - not judged
     - +0.100 ns
   * - Placed instances
     - 83,091
     - 88,454
   * - Shift mode hold (fast)
     - not judged
     - +0.100 ns, setup +8.55 ns

The chains hold 3,983, 3,983, 3,982 and 3,983 flops, from ulN_data[0] to dlN_data[0], with each synchronizer's two stages kept together so that no chain ends on a first stage. The scan shift check passes on the stitched netlist and on the netlist after the hold repair, and the equivalence run proves the stitched netlist equal to the RTL.

The hold repair of the chains in shift mode took 3,132 delay cells. In shift the link and ring registers are clocked 1.3 ns after the core registers so that the outputs keep their 2.0 ns hold, and every chain hop from a core register into a link or ring register then needs delay. An order of the chains that crosses the domains less often would need fewer.

The picture shows the standard cells packed in the middle of the core, with empty rows along the west, east and south strips. The global placement's density target is the first thing to look at before global routing.

Not run: global and detailed routing, extraction, and every sign-off check after the early one.
