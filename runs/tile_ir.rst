Tile IR drop
============

The tile's static IR drop is judged at the power-virus power (the bench's
``+test=workload`` run on the routed netlist, with the ring clock at 10 ns,
over its steady window) and fed only where the cluster's M7 straps land on
the tile's M6 stripes (design review R10). The tile's share is 0.8% per
rail.

The first run (tile-ir-1: the routed tile of tile-route-3, sources from
commit ac9e421, ``signoff run signoff/conv_tile.toml --only power,ir``)
measured 84.4 mW and failed on both rails::

    fail drop/VDD: 1.1406 % (at most 0.8), 7.98 mV at u_wt_sram1.u_macro (8.36, 82.944)
    fail drop/VSS: 0.85757 % (at most 0.8), 6 mV at u_wt_sram1.u_macro (8.36, 82.944)

The worst point is weight bank 1, which stands at the tile's inner edge
beside the notch. The cluster keeps its M7 straps out of the 40 um spine
band, so no strap lands within about 14 um of that edge, and the bank's
current (its 5 mW of array power on top of its own) reaches it along M6 and
then down the macro grid's M5 stripes, which were 0.12 um wide. The core's
M5 stripes were 0.12 um and its M6 stripes 0.288 um.

The fix widens the core's M5 stripes to 0.216 um and its M6 stripes to
0.576 um, at the same pitch and offsets, so the landing points stay on
their centre lines, and the macro grid's M5 stripes to 0.312 um (widths are
the legal values that the grid tool lists). The tile was rebuilt from its
floorplan in a build folder of its own with the committed synthesis, and
measured with a copy of the sign-off configuration that points at it
(tile-ir-2):

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Setup (flow, SS)
     - Hold (flow, FF)
     - Router markers
   * - tile-ir-1
     - 1.14%
     - 0.86%
     - +18.4 ps
     - +8.5 ps
     - 0
   * - tile-ir-2
     - 0.72%
     - 0.54%
     - +15.7 ps
     - +7.6 ps
     - 0

Both rails now meet the tile's share. The whole tile sign-off, the hand-off
views and the cluster have not been rebuilt on the new grid yet, so the
sign-off record still belongs to tile-route-3.
