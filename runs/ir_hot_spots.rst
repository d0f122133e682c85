Static IR hot spots
===================

The specification's limit is 3% of 0.7 V per rail at 1.25 times the
power-virus power. We give the tile 0.8% and the cluster 1.6% of it at the
virus power, since their drops add (2.4% at the virus power is 3% at 1.25
times). The figures below come from the voltage tables of the sign-off runs
tile-signoff-6 (tile layout of 94c5638, 84.39 mW) and cluster-signoff-6
(cluster-route-11, 698.64 mW with each tile at its own 84.39 mW);
signoff-clean-1 rebuilt the same layouts and gave the same drops. The drop
is static, so at 1.25 times the power every drop is 1.25 times larger.
``make ir-hot-spots`` (``scripts/ir_hot_spots.py``) writes the full list,
``make ir-maps`` (``scripts/ir_map.py``) the maps.

Maps
----

Each map is the worst drop in each 2 um bin, grey where no supply pin
stands (SRAM bodies, the notch, the tiles at the cluster). A bar under
each map runs from white (no drop) to dark red.

.. list-table::
   :header-rows: 1

   * - Level
     - At the virus power, dark red at the level's share
     - At 1.25 times, dark red at the whole 3%
   * - Tile
     - ``doc/images/ir_conv_tile_VDD.png``, ``ir_conv_tile_VSS.png``
     - ``doc/images/ir_conv_tile_VDD_125.png``, ``ir_conv_tile_VSS_125.png``
   * - Cluster
     - ``doc/images/ir_conv_cluster_VDD.png``, ``ir_conv_cluster_VSS.png``
     - ``doc/images/ir_conv_cluster_VDD_125.png``, ``ir_conv_cluster_VSS_125.png``

The cluster's run draws each tile's current at a single point of the tile,
so the cluster's figure over a tile is an estimate. The tile's own run feeds
the tile only where the cluster's M7 straps land on its M6 pins, so the
spread along M6 is counted at the tile.

Worst places at 1.25 times
--------------------------

The margin to the sum is the 3% less the place's drop and the other
level's worst drop, wherever that lies.

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Place
     - Drop
     - Margin to the share (1.0% tile, 2.0% cluster)
     - Margin to the 3% sum
   * - Tile, VDD
     - weight bank 1's supply pin (8.4, 112.9 um)
     - 5.77 mV, 0.824%
     - 0.176 points
     - 0.901 points
   * - Tile, VDD
     - port input buffers over the notch (18.0, 72.1 um)
     - 4.93 mV, 0.704%
     - 0.296 points
     - 1.020 points
   * - Tile, VSS
     - weight bank 1's supply pin
     - 4.70 mV, 0.671%
     - 0.329 points
     - 0.814 points
   * - Tile, VSS
     - port input buffers over the notch (18.0, 71.8 um)
     - 4.58 mV, 0.654%
     - 0.346 points
     - 0.831 points
   * - Cluster, VDD
     - tile 0 (and 7, 1, 6 within 0.14 mV)
     - 8.93 mV, 1.275%
     - 0.725 points
     - 0.901 points
   * - Cluster, VSS
     - a leaf clock buffer of pocket 0 beside the spine (154.1, 86.1 um)
     - 10.61 mV, 1.515%
     - 0.485 points
     - 0.814 points

Summed, the worst of both levels is 2.099% on VDD and 2.186% on VSS against
3%, with 0.90 and 0.81 points in hand (``make target-ir-sum`` gives the same
figures from the two sign-off reports).

The two risks of the specification
----------------------------------

**Multiplier rows and their clock buffers.** We take as multiplier rows the
10 um bins of the tile in which at least 40% of the logic cells belong to
the MAC units (about 16,800 cells in two blocks across the middle rows of
the tile, x from 50 to 150 um and y from 90 to 150 um). The worst drop there
is 3.97 mV (0.568%) on VDD and 3.69 mV (0.527%) on VSS, at a buffer of the
core clock's tree (``clkbuf_4_0__f_core_clk``, 57.6, 135.8 um), with 0.43 to
0.47 points to the tile's 1.0% at 1.25 times. It is the worst of the 101
clock buffers in those rows, and the rows' worst is about two thirds of the
tile's.

**The notch.** Within 15 um of the notch the worst cells are the input
buffers of the load port just above it (4.93 mV, 0.704% on VDD), 0.30 points
inside the tile's share. The worst place of the whole tile, weight bank 1's
supply pin, lies above them in the same arm. That bank sits under the
cluster's spine band, which lands no M7 strap on the tile, so it is fed
sideways on the tile's own M6 (review D3). At the cluster, the worst top
cell in or near a notch is the pocket clock buffer listed above (1.515% on
VSS), which is also the cluster's worst place.

Not covered
-----------

The analysis is static and uses the workload's average power over its
steady window. Dynamic drop and the tiles' current inside the cluster's run
are not analysed.
