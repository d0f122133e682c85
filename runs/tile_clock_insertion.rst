Tile clock insertion delay
==========================

The plan expects the tile's tree to take about 80 ps at FF from the clock
pin to the port registers. The routed tile (tile-route-2) has a mean
register latency of 221 ps at SS and 137 ps at FF, with trees five to seven
buffers deep. Two other sets of tree cells were tried on the same
placement, each through the clock stage's repairs, the second also to the
final extraction.

.. list-table::
   :header-rows: 1

   * - Tree cells
     - Mean latency SS (ps)
     - Mean latency FF (ps)
     - Hold buffers
     - Final WNS (ps)
   * - LVT BUFx4 to BUFx12f, BUFx16f root (kept)
     - 221
     - 137
     - 1,209
     - +23.7
   * - LVT BUFx8 to BUFx16f, BUFx24 root
     - 217
     - 135
     - 1,130
     - not routed
   * - SLVT BUFx4 to BUFx12f, BUFx16f root
     - 175
     - 114
     - 892
     - +8.5

Stronger buffers gave the same depth and the same latency, and asking for
larger leaf clusters made the tree two levels deeper (255 ps at SS). SLVT
buffers took 46 ps off the latency at SS and 23 ps at FF, but the routed
tile kept 15 ps less setup slack. The LVT tree stays. The cluster's tree
takes the tile's latency from the tile's timing views, so the boundary
paths do not depend on the 80 ps figure, and the plan's budget for it is
the one to revise.
