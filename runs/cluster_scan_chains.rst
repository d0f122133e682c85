Cluster scan chains by tile and region
======================================

The cluster had four chains, each threading chain *c* of all eight tiles
and then a third of the top's flops. Chains 0 to 2 held 32,569, 32,695 and
32,638 flops, so a pattern took 32,695 shift cycles, 327 us at 100 MHz.
This is an RTL change after the freeze, and that shift time is its reason.

Each tile's three ``core_clk`` chains now run between ports of their own
(chain 3\ *t*\ +\ *c*), the top's ``core_clk`` flops form chains 24 to 28 in
the layout, and chain 29 keeps the ring chain through all tiles with the
top's ``ring_clk`` flops behind it. The scan pins of tile rows 1 to 3 stand
in the plain channel below their row, and each of the top's chains stays in
one region, pocket 0 with the south strip (two chains) or one of pockets 1
to 3.

Runs
----

All three runs went from synthesis to the clock tree stage with three
threads, on the tile views written at 6100599. cluster-cts-4 is the flow
before the change, at 02d1602.

cluster-scan-1 failed its setup in the functional mode on four scan
outputs, those of chain 2 of tiles 4 to 7::

   scan_out[23] (output)                1004.60 1046.51  -41.91 (VIOLATED)
   scan_out[14] (output)                1004.60 1032.73  -28.13 (VIOLATED)
   scan_out[20] (output)                1004.60 1019.61  -15.01 (VIOLATED)
   scan_out[17] (output)                1004.60 1019.53  -14.93 (VIOLATED)

A tile's chain ends deep in the tile, and its ``scan_out`` pin switches
495 ps after the tile's clock pin at SS. With 450 ps outside the cluster
and three buffers on the wire to the west edge, nothing is left. The other
tile chains met it, the closest by 3 ps (tile 0's chain 2). In the
functional mode ``scan_en`` is 0 and a scan output shows a flop that
nothing reads, so the functional constraints now drop the setup check of
the ``core_clk`` scan outputs and keep their hold check. The shift mode
times them, with 4.2 ns to spare.

.. list-table::
   :header-rows: 1

   * - Item
     - cluster-cts-4
     - cluster-scan-2
   * - Chains
     - 4
     - 30
   * - Longest chain (flops)
     - 32,695
     - 3,492 (each tile chain)
   * - Top's chains (flops)
     - 4,633, 4,759, 4,702 behind the tiles; 122 on ``ring_clk``
     - 2,627, 2,627, 3,324, 3,302, 2,214; 122 on ``ring_clk``
   * - Shift of one pattern at 100 MHz
     - 327.0 us
     - 34.9 us
   * - WNS, TNS, functional (ps)
     - +31.8, 0
     - +32.7, 0
   * - Worst hold (ps)
     - +7.4
     - +8.0
   * - Hold cells
     - 3,644
     - 3,680
   * - Cells, area (um2)
     - 49,110, 8,386
     - 48,877, 8,407
   * - Worst notch offset, SS and FF (ps)
     - 19.7, 19.6
     - 17.4, 20.5
   * - Scan wire, driver to load (mm)
     - 73.7
     - 80.2
   * - Scan wire pieces climbing over 100 um
     - 47
     - 12

Timing figures are the clock tree stage's own, on placement parasitics.
Timed again on the same databases in the shift mode, the worst setup
slack was +250.8 ps before and +237.5 ps after, both on the core reset's
bound of 937 ps, and the worst hold +8.0 ps after. The scan wire is summed
from each scan input back to its driver through buffers, as Manhattan
distance. It grew with the wires to and from pins and tiles, 68 of them
and 14.0 mm, against 40 and 9.0 mm before: each tile chain's pins take 160
to 260 um of wire, those of the right-hand tiles crossing their pocket.
The wire between the top's flops stayed near 66 mm. All 12 pieces that
climb over 100 um lie on the spine and carry the ring chain from tile to
tile, as the ring itself does.

The stitch reported::

   scan: chain 24 on core_clk, 2627 flops of region 0
   scan: chain 25 on core_clk, 2627 flops of region 0
   scan: chain 26 on core_clk, 3324 flops of region 1
   scan: chain 27 on core_clk, 3302 flops of region 2
   scan: chain 28 on core_clk, 2214 flops of region 3
   scan: chain 29 on ring_clk, 122 top flops behind 8 tile chains

Shift simulation
----------------

The netlist written from the clock tree stage of cluster-scan-2 was
shifted with the routed tile netlist (``make scan-sim-cluster`` with
``CLUSTER_NETLIST`` set to it), in 27 s::

   chain 0 on core_clk: 3492 flops, 3492 inversions, 3621 bits shifted, first one out at edge 3492, 0 mismatches
   ...
   chain 23 on core_clk: 3492 flops, 3492 inversions, 3621 bits shifted, first one out at edge 3492, 0 mismatches
   chain 24 on core_clk: 2627 flops, 2627 inversions, 2756 bits shifted, first one out at edge 2627, 0 mismatches
   chain 25 on core_clk: 2627 flops, 2627 inversions, 2756 bits shifted, first one out at edge 2627, 0 mismatches
   chain 26 on core_clk: 3324 flops, 3324 inversions, 3453 bits shifted, first one out at edge 3324, 0 mismatches
   chain 27 on core_clk: 3302 flops, 3302 inversions, 3431 bits shifted, first one out at edge 3302, 0 mismatches
   chain 28 on core_clk: 2214 flops, 2214 inversions, 2343 bits shifted, first one out at edge 2214, 0 mismatches
   chain 29 on ring_clk: 810 flops, 810 inversions, 939 bits shifted, first one out at edge 810, 0 mismatches
   SCAN PASS

``make scan-sim-cluster-broken`` cuts chain 25 one flop short and ties the
middle of chain 29 to 0, and failed exactly those two::

   chain 25 on core_clk: 2627 flops, 2627 inversions, 2756 bits shifted, first one out at edge 2627, 1413 mismatches
   chain 29 on ring_clk: 810 flops, 810 inversions, 939 bits shifted, first one out at edge 61, 510 mismatches
   scan check failed the broken chains 25 and 29, as it must

The tile's own case still fails exactly chains 1 and 3.

Other checks
------------

* The sign-off command's design and bench checks pass on the new RTL
  (14 of 14 each). Its lock check fails in this tree only on the tile's
  limits file, whose locked copy carries the outline goal; with that copy
  in place the lock passes.
* The early sign-off of the synthesized netlist passes sdc, constrained and
  exceptions (21, 19 and 3 items).
* The synthesized netlist is proved equivalent to the RTL with
  ``scan_en`` at 0 and the tiles as boxes.
* The notch check passes on the clock tree stage.

Not checked
-----------

The cluster was not routed, so the scan pins' wires are not known to keep
to the channels, and their share of the pockets' congestion is not
measured. The cluster's sign-off has not run on the new chains. The worst
notch offset at FF, 20.5 ps, is 0.5 ps over the plan's 20 ps. It comes
with the placement, which the new pins and nets move, and not on a scan
path. The top's chains grow
with the top's logic; at more than 3,492 flops a chain of the top, not a
tile's, sets the shift time.
