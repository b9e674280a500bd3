Global routing
==============

The design after the chains' hold repair (NUM_BEAMS 12, 88,454 instances) was routed globally by
``flow/global_route.tcl`` (``make global-route``). The stage takes about 27 s on 8 threads, 17 s of it in the router.
Signals use Metal2 to TopMetal2, and the clock nets follow the same range, since the flow gives them no range of their
own. The tracks are those of the floorplan (0.48 um in x and 0.42 um in y on Metal1 to Metal5, 2.28 um on TopMetal1
and 4.0 um on TopMetal2). Capacity is cut by 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 to TopMetal2, so that
Metal2 and Metal3 keep room for pin access. Nothing was routed in detail.

The figures below come from the whole flow rebuilt with the present functional constraints, in which core_clk's
register set leaves out the registers that the link or ring clock also reaches. A first run on the database built
before that change gave 2,750 tracks of overflow (492 on TopMetal1) and core_clk -0.301 ns on 7 write crossbar
endpoints, with the congestion in the same places.

Overflow
--------

The router routed 89,663 nets with 8.60 m of wire and 690,673 vias, and ended with 1,865 tracks of overflow on 1,359
gcell edges, at most 3 on one horizontal and 8 on one vertical edge. Its fullest area, over bank5 near its top edge
and 50 um east of the column gap, is at 117% of what it expects detailed routing to fill. Its first pass on the tracks
as made stopped at 3,380 after eight rounds. It then routed Metal4 at its minimum pitch rather than on the 0.48 um
tracks, which gave Metal4 16% more capacity. The detailed router keeps to the tracks, so the overflow that it meets
will lie between the two figures.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Capacity (tracks)
     - Used
     - Overflow
   * - Metal2
     - vertical
     - 491,018
     - 24.4%
     - 996
   * - Metal3
     - horizontal
     - 948,202
     - 23.9%
     - 337
   * - Metal4
     - vertical
     - 1,404,818
     - 17.1%
     - 266
   * - Metal5
     - horizontal
     - 1,853,853
     - 15.7%
     - 78
   * - TopMetal1
     - vertical
     - 122,160
     - 18.3%
     - 188
   * - TopMetal2
     - horizontal
     - 126,026
     - 4.4%
     - 0
   * - Total
     -
     - 4,946,077
     - 18.3%
     - 1,865

Where the congestion sits
-------------------------

Almost all of the overflow lies in and around the bank array. The nets named in the overflowing gcells are mostly the
read crossbar's ``half_data`` and the write crossbar's ``bank_write_data``, then the uplink assemblers'
``buffer_word``.

.. list-table::
   :header-rows: 1

   * - Place
     - Overflow
     - Mostly
   * - Gap between the two bank columns (40 um)
     - 725
     - vertical, Metal2 and Metal4
   * - Channel between bank rows 2 and 3
     - 404
     - horizontal (348, of which 259 at its east end)
   * - West and east sides of the array
     - 317
     - vertical
   * - Over the banks, chiefly the top of row 2
     - 193
     - vertical, TopMetal1
   * - Elsewhere in the logic
     - 183
     - vertical
   * - Above the array and in the lower channel
     - 43
     -

The SRAM masters obstruct Metal1 to Metal4, so over the array the only vertical layer is TopMetal1, which has about
one track per gcell once the mesh stripes and the adjustment are taken off. The wires from the crossbars above the
array to the lower pair of rows (bank0 to bank3 and their channel) have to pass the upper pair of rows, its channel
and the gap behind it, about 540 um of macros. They crowd into the column gap, which has no cells and about 20
vertical tracks per gcell edge, onto TopMetal1 over row 2, and down the two sides of the array. The column gap
overflows from y = 1,100 um upwards, beside the upper pair. The channel between rows 2 and 3 holds the pins of bank4
to bank7 and the crossbar leaves of those four banks. It runs out of horizontal tracks along its length and most at
its east end, where the traffic for the lower pair turns towards the east side. The lower channel is nearly clear.

The picture (``global_route.png``, north up) shows the density of the routing guides in grey, the core in green, the
macros in yellow, and each overflowing gcell in red (vertical) or blue (horizontal). Few guides pass over the macros.

Timing at global route
----------------------

Parasitics were estimated from the global routes, with the slow corner for setup. Hold at the fast corner was taken in
a separate session on the same database, outside the stage.

::

    group        check      wns_ns       tns_ns    failing
    core_clk     setup      -1.077       -5.861         15
    dl3_clk      setup       0.658        0.000          0
    link_clk     setup       0.970        0.000          0
    ring_clk     setup       4.491        0.000          0
    asynchronous setup       1.176        0.000          0

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at slow (ns)
     - After the trees (ns)
     - Hold at fast (ns)
   * - core_clk
     - -1.077 (15 endpoints, TNS -5.861)
     - +1.023
     - +0.038
   * - link_clk
     - +0.970
     - +0.469
     - +0.105
   * - ring_clk
     - +4.491
     - +4.376
     - +0.161
   * - dl0_clk to dl3_clk
     - +0.631 to +0.732
     - +0.601 to +0.742
     - +3.217 to +3.273
   * - recovery and removal
     - +1.176
     - +0.724
     - +0.337
   * - bounded crossings and scan hops
     - -0.358 (1 endpoint)
     - -0.494
     -

Fourteen of the failing core_clk endpoints are read crossbar registers (among ``half_data[109]`` to
``half_data[127]``) that stand beside the east edge of the array (x = 2,420 to 2,460 um, y = 790 to 1,030 um), fed
from the crossbar's registers above the array through chains of small inverters, one of which drives 0.29 pF. The
worst is a write crossbar register in the channel between rows 2 and 3. An sg13g2_a221oi_1 just above the array at
(1,261, 1,493) um drives the nand2 in front of ``bank_write_data[370]`` at (1,263, 1,240) um with 0.178 pF and a slew
of 3.47 ns. That is about 1 mm of wire for a drop of 250 um, because the net has to pass around bank6. At global route
116 pins other than the pads miss the slew limit and 24 the capacitance limit. Of the slew misses 82 are inputs of
bank6 and bank7, whose pins face the channel between rows 2 and 3, and most of the rest are crossbar gates and repair
buffers.

The flow's timing summary lists the clock groups and recovery and removal, but not the bounded crossings and scan
hops, which appear only in its path listing. One of them fails both after the trees and at global route, chain2's scan
input from the ul2_data[0] pad into its first flop. Its input delay of 4.5 ns counts from link_clk's mean arrival (2.4
ns), and after 0.84 ns of pad and 0.61 ns of repair inverters it reaches the flop at 8.345 ns, where the bound less
the flop's setup leaves 7.987 ns.

The trees' figures move with the routed clock wires. core_clk's skew grows from 0.488 to 0.566 ns and link_clk's from
0.331 to 0.505 ns, and their mean arrivals fall from 3.132 to 2.747 ns and from 1.966 to 1.863 ns. The link port
registers now spread 0.148 ns about the link mean, and the macros lead the mean register arrival by 0.94 to 1.06 ns.

::

    clock      registers insertion      skew      mean port_spread
    core_clk       13382     3.050     0.566     2.747       0.000
    link_clk        1730     2.153     0.505     1.863       0.148
    ring_clk         819     1.812     0.248     1.687       0.002

A second try
------------

TopMetal1 is the only vertical layer over the array, so a second run on the same database left TopMetal1 and
TopMetal2 without an adjustment. The overflow fell to 1,607 with none on the top layers, and core_clk setup improved
to -0.420 ns on one endpoint. The router's estimate of what detailed routing can fill grew worse, though. The fullest
area rose from 117% to 136%, and 1.2% of the die stood above full instead of none. Without the adjustment the top
layers were counted at their full track pitch, although a wire beside a via on TopMetal1 needs a pitch of 3.41 um
rather than 2.28, so that capacity is not there for detailed routing. The stage keeps 0.15 on both layers. The better
slack of that run comes from a few nets that found a shorter way, which repair at global route should give as well.

Next
----

- Repair at global route before detailed routing, with the electrical repair and setup repair on these parasitics and
  then an incremental global route. The failing paths are small gates driving detoured nets, which buffering mends.
- Give the array room for its north-south wires. The 40 um column gap holds about 100 vertical tracks across after the
  adjustments. Beside the upper pair of rows it is short by about 10 tracks in each gcell row, and the overflow over
  the banks and down the sides adds about 7 more, so a gap of about 60 um should carry it (not tried). Widening the
  gap, or moving the lower pair's crossbar leaves so that their wires take the array's sides, is the next floorplan
  step. The channel between rows 2 and 3 needs more horizontal room at its east end as well.
- The scan input of chain2 needs its bound or its input delay looked at, and the timing summary should list the
  bounded paths, so that such a miss shows in the table.
- Judge the skew of core_clk and link_clk and the hold at fast again after detailed routing, since all three moved
  here.

Not run: detailed routing, extraction and every sign-off check after the early one.
