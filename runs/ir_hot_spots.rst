Static IR hot spots
===================

The maps and the lists below are drawn by ``make ir-maps``
(``scripts/ir_map.py``) from the voltage tables of the tile's whole
sign-off run tile-signoff-3 (da72386): the worst drop in each 2 um bin, white
for none and dark red at the tile's share of 0.8% of 0.7 V, grey where no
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
the tile, so it is fed sideways on the tile's own M6 (review D3). The
specification's limit is 3% per rail at 1.25 times this power, summed over
both levels; the tile's share leaves the cluster 1.6% at the virus power.
The cluster's own maps are not drawn: its layout is not closed, and no
drop of it has been measured on this floorplan.

Tile, VDD: ``doc/images/ir_conv_tile_VDD.png``; VSS:
``doc/images/ir_conv_tile_VSS.png``.
