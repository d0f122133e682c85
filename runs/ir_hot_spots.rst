Static IR hot spots
===================

Tile
----

The maps and the lists below are drawn by ``make ir-maps``
(``scripts/ir_map.py``) from the voltage tables of the sign-off runs
tile-signoff-4 (the tile, same layout and figures as tile-signoff-3) and
cluster-ir-2: the worst drop in each 2 um bin, white
for none and dark red at the level's share of 0.7 V (0.8% for the tile,
1.6% for the cluster), grey where no
supply pin stands (the notch and the SRAMs' bodies). The drop is static, at
the power-virus power of the workload run, with the tile fed at the
cluster's M7 strap landings on its M6 pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Margin to the share
   * - VDD
     - 4.62 mV, 0.659%
     - weight bank 1's supply pin (8.36, 112.94 um), beside the notch
     - 0.98 mV
   * - VSS
     - 3.76 mV, 0.537%
     - the same pin
     - 1.84 mV

After the weight bank, the worst standard cells lie in the column just east
of weight bank 1, at 17.8 to 19.1 um, at the two rows where the SRAM clock
buffers stand (y = 78 and 155 um): 3.4 mV on VDD and 3.2 mV on VSS, with 2.2
to 2.5 mV of margin. The map shows the arms and the centre within half the
share.

The bank sits under the cluster's spine band, which lands no M7 strap on
the tile, so it is fed sideways on the tile's own M6 (review D3).

Cluster
-------

``signoff run signoff/conv_cluster.toml --only power,ir`` on the layout of
cluster-route-4 (c037a6e, detailed routing not closed; the supply grid is
complete), fed at the bump points of the grid stage, 432 VDD and 576 VSS
points under 112 bumps (run cluster-ir-2). The power is 681.9 mW: the top's
cells and each tile at the 84.78 mW of its own sign-off run. The command
draws each tile's current at a single point of the tile, so the worst drop
sits where it puts that point, and the figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
     - Margin to the share (1.6%)
   * - VDD
     - 7.06 mV, 1.009%
     - tiles 0, 1, 7 and 6, the lower rows, within 0.2 mV of each other
     - 4.14 mV
   * - VSS
     - 6.31 mV, 0.902%
     - tiles 3 and 4, the top row
     - 4.89 mV

Of the top's own cells, the worst are a tap at the west end of the south
strip (6.43 mV, 0.92%, on VDD) and a trunk buffer of the core clock in the
spine between pockets 0 and 1 (4.80 mV, 0.69%, on VSS).

Sum of both levels
------------------

``make target-ir-sum`` adds the tile's drop (tile-signoff-4) to the
cluster's (cluster-ir-2) and scales the sum to 1.25 times the power-virus
power: VDD 1.668%, 2.085% at 1.25 times, VSS 1.439%, 1.798%, against the
specification's 3% per rail. The cluster's share of that figure rests on a
layout whose signal routing is not closed.

Maps: ``doc/images/ir_conv_tile_VDD.png``, ``ir_conv_tile_VSS.png``,
``ir_conv_cluster_VDD.png`` and ``ir_conv_cluster_VSS.png``.

On the routed cluster (cluster-signoff-6)
-----------------------------------------

The cluster's sign-off on the layout that routes clean (cluster-route-11,
59dd71c), with its power over the workload's steady window, gives
698.64 mW with each tile at its own run's 84.39 mW, the top's own cells
drawing 23.5 mW. The worst drop is 1.020% on VDD (7.14 mV, over tile 0's
south arm) and 1.212% on VSS (8.48 mV, at a clock buffer of pocket 0 beside
the spine, 154 um, 86 um), against the cluster's 1.6% share, with 4.06 mV
and 2.71 mV in hand. Summed with the tile's (tile-signoff-6) and scaled to
1.25 times the power, ``make target-ir-sum`` gives 2.099% on VDD and 2.186%
on VSS against 3%. The maps in ``doc/images`` are redrawn from these runs
(``make ir-maps``). The cluster still lumps each tile's current at its
block, so its figure is an estimate there.
