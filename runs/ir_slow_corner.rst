Static IR at the slow corner
============================

Release 1.0 took the power for its IR analysis at the typical corner, the
sign-off command's default, while the specification states its targets at
SS, 0.63 V, 100 C. Both levels now take it at SS (``corner = "SS"`` in each
level's ``[power]``), and the drop is judged as a share of 0.63 V.

Release 1.0 at the slow corner
------------------------------

The released layouts were analysed unchanged, the tile at all three
corners and the cluster at SS, each as ``signoff run ... --only power,ir``
from a copy of the configuration with the corner changed (runs ir-ss-1 and
ir-ss-2, commit 416d653). The cluster took each tile's power from the
tile's typical run (84.39 mW), since that was the tile run on record.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Power
     - VDD drop
     - VSS drop
     - Worst place
   * - tile, SS
     - 82.11 mW
     - **0.814%** (5.13 mV)
     - 0.663%
     - centre of weight bank 1 (``u_wt_sram1``)
   * - tile, TT
     - 84.39 mW
     - 0.659%
     - 0.537%
     - the same
   * - tile, FF
     - 89.28 mW
     - 0.584%
     - 0.541%
     - the load port's input buffers above the notch
   * - cluster, SS
     - 694.66 mW
     - 1.255%
     - 1.247%
     - ``u_tile0``'s current point; a clock buffer in the south strip

The tile's VDD drop at SS was over its 0.8% share. The power falls a
little at SS, but the current rises, since the SRAMs' array power (68.3 mW
a tile) does not scale with the supply and 0.63 V carries it. The leakage
rose from 1.65 to 2.30 mW.

Cause and fix
-------------

The sign-off's analysis takes a macro's current at the macro's centre. Weight
bank 1 stands at the tile's inner edge, under the cluster's 40 um M7
signal band over the spine, where the cluster has no straps but the
spine's own centre pair. Its nearest landings were the cluster's first M7
pair beyond the band, 13 um away over the tile's M6 stripes. Weight bank 0,
with landings beside its centre, dropped 1.0 mV against bank 1's 5.1 mV.

The fix is at the cluster: one more M7 pair over each column's weight bank
1, mirrored about the spine, at 8.36 um into each tile
(``flow/conv_cluster/pdn.tcl``). Each tile gains 34 landings a rail, and
the band keeps 585 of its 625 tracks. The tile's layout does not change;
its sources (``signoff/conv_tile.power.toml``) are regenerated from the new
grid. The cluster is laid out again from release 1.0's netlist and tile
views (``make base-cluster``): 0 router markers, setup +20.9 ps and hold
+8.3 ps in the flow's own extraction, 5,198 hold cells (5,496 in 1.0).

After the fix
-------------

Both levels were signed off at SS on the fixed grid with release 1.0's
tile (base-tile-signoff-2, ``SIGNOFF PASS conv_tile: 28 passed``; the
cluster base in base-cluster-signoff-1).

.. list-table::
   :header-rows: 1

   * - Level
     - VDD drop
     - VSS drop
     - Share
   * - tile
     - 0.616% (3.88 mV at the load port's input buffers)
     - 0.574%
     - 0.8%
   * - cluster base
     - 1.151%
     - 1.378%
     - 1.6%
   * - sum at 1.25 times the virus power
     - 2.209%
     - 2.440%
     - 3%

The cluster base was then laid out once more with its clock stages fixed
for review R11 (base-cluster-2, ``runs/cluster_notch_skew.rst``), with the
same grid. Its sign-off at SS (base-cluster-signoff-2, ``SIGNOFF OPEN
conv_cluster: 27 passed; open: placement, macros, drc``, the drc row on
release 1.0's SRAM pads) gives 1.151% (VDD) and 1.261% (VSS), setup
+35.5 ps and hold +8.5 ps. That base is the cluster's ECO base.

Release 1.1's own figures, on the ECO layouts, are in the README and in
``runs/release_1_1.rst``.
