Cluster scan chains by tile and region
======================================

The cluster had four chains, each threading chain *c* of all eight tiles
and then a third of the top's flops. Chains 0 to 2 held 32,569, 32,695 and
32,638 flops, so a pattern took 32,695 shift cycles, 327 us at 100 MHz.
This is an RTL change after the freeze, and that shift time is its reason.

Each tile's three ``core_clk`` chains now run between ports of their own
(chain 3\ *t*\ +\ *c*), the top's ``core_clk`` flops form chains 24 to 30 in
the layout, and chain 31 keeps the ring chain through all tiles with the
top's ``ring_clk`` flops behind it. The scan pins of tile rows 1 to 3 stand
in the plain channel below their row. Each of the top's chains stays in one
region: pocket 0 with the south strip, pocket 1 and pocket 2 take two
chains each, and pocket 3 one.

Runs
----

Every run went from synthesis to the clock tree stage with three threads,
on the tile views written at 6100599. cluster-cts-4 is the flow before the
change, at 02d1602.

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

cluster-scan-2 had one chain for each of pockets 1 and 2, of 3,324 and
3,302 flops. The same flow on a trial merge with the spine stages' copies
of the load beat for each destination (55d9ca5) gave them 3,933 and 3,909,
close to the stitch's limit of 4,000 and longer than a tile's chains,
which would then no longer set the shift time. With two chains each,
cluster-scan-3 has no chain of the top over 2,627 flops. A second trial
merge, with main at a104fba and its port buffers, gave the top's chains
2,946, 2,946, 1,966, 1,966, 1,955, 1,955 and 2,518 flops, with setup
+35.7 ps and hold +6.5 ps at the clock tree stage, and its netlist passed
the shift of all 32 chains (cluster-scan-trial-2).

.. list-table::
   :header-rows: 1

   * - Item
     - cluster-cts-4
     - cluster-scan-3
   * - Chains
     - 4
     - 32
   * - Longest chain (flops)
     - 32,695
     - 3,492 (each tile chain)
   * - Top's chains (flops)
     - 4,633, 4,759, 4,702 behind the tiles; 122 on ``ring_clk``
     - 2,627, 2,627, 1,662, 1,662, 1,651, 1,651, 2,214; 122 on
       ``ring_clk``
   * - Shift of one pattern at 100 MHz
     - 327.0 us
     - 34.9 us
   * - WNS, TNS, functional (ps)
     - +31.8, 0
     - +23.9, 0
   * - Worst hold (ps)
     - +7.4
     - +6.6
   * - Hold cells
     - 3,644
     - 3,460
   * - Cells, area (um2)
     - 49,110, 8,386
     - 47,429, 8,365
   * - Worst notch offset, SS and FF (ps)
     - 19.7, 19.6
     - 13.9, 13.7
   * - Scan wire, driver to load (mm)
     - 73.7
     - 81.2
   * - Scan wire pieces climbing over 100 um
     - 47
     - 12

Timing figures are the clock tree stage's own, on placement parasitics.
The worst setup path after the change is a merge stage's beat register in
pocket 1, which the scan wiring does not touch; it moved with the
placement. Timed again on the same databases in the shift mode, the worst
setup slack was +250.8 ps before and +256.5 ps after, both on the core
reset's bound of 937 ps, and the scan outputs kept 4.26 ns.

The scan wire is summed from each scan input back to its driver through
buffers, as Manhattan distance. It grew with the wires to and from pins
and tiles, 72 of them and 14.8 mm, against 40 and 9.0 mm before: each tile
chain's pins take 160 to 260 um of wire, those of the right-hand tiles
crossing their pocket. The wire between the top's flops stayed near 66 mm.
All 12 pieces that climb over 100 um lie on the spine and carry the ring
chain from tile to tile, as the ring itself does.

The stitch reported::

   scan: chain 24 on core_clk, 2627 flops of region 0
   scan: chain 25 on core_clk, 2627 flops of region 0
   scan: chain 26 on core_clk, 1662 flops of region 1
   scan: chain 27 on core_clk, 1662 flops of region 1
   scan: chain 28 on core_clk, 1651 flops of region 2
   scan: chain 29 on core_clk, 1651 flops of region 2
   scan: chain 30 on core_clk, 2214 flops of region 3
   scan: chain 31 on ring_clk, 122 top flops behind 8 tile chains

Shift simulation
----------------

The netlist written from the clock tree stage of cluster-scan-3 was
shifted with the routed tile netlist (``make scan-sim-cluster`` with
``CLUSTER_NETLIST`` set to it), in 23 s::

   chain 0 on core_clk: 3492 flops, 3492 inversions, 3621 bits shifted, first one out at edge 3492, 0 mismatches
   ...
   chain 23 on core_clk: 3492 flops, 3492 inversions, 3621 bits shifted, first one out at edge 3492, 0 mismatches
   chain 24 on core_clk: 2627 flops, 2627 inversions, 2756 bits shifted, first one out at edge 2627, 0 mismatches
   chain 25 on core_clk: 2627 flops, 2627 inversions, 2756 bits shifted, first one out at edge 2627, 0 mismatches
   chain 26 on core_clk: 1662 flops, 1662 inversions, 1791 bits shifted, first one out at edge 1662, 0 mismatches
   chain 27 on core_clk: 1662 flops, 1662 inversions, 1791 bits shifted, first one out at edge 1662, 0 mismatches
   chain 28 on core_clk: 1651 flops, 1651 inversions, 1780 bits shifted, first one out at edge 1651, 0 mismatches
   chain 29 on core_clk: 1651 flops, 1651 inversions, 1780 bits shifted, first one out at edge 1651, 0 mismatches
   chain 30 on core_clk: 2214 flops, 2214 inversions, 2343 bits shifted, first one out at edge 2214, 0 mismatches
   chain 31 on ring_clk: 810 flops, 810 inversions, 939 bits shifted, first one out at edge 810, 0 mismatches
   SCAN PASS

``make scan-sim-cluster-broken`` cuts chain 25 one flop short and ties the
middle of chain 31 to 0, and failed exactly those two::

   chain 25 on core_clk: 2627 flops, 2627 inversions, 2756 bits shifted, first one out at edge 2627, 1413 mismatches
   chain 31 on ring_clk: 810 flops, 810 inversions, 939 bits shifted, first one out at edge 61, 521 mismatches
   scan check failed the broken chains 25 and 31, as it must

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
measured. With port buffers, those of the pins in the channels stand at
the west end of their pocket, the nearest rows, 118 um from the pin. The cluster's sign-off has not run on the new chains. The top's
chains grow with the top's logic; the stitch stops the flow at 4,000
flops a chain, and above 3,492 a chain of the top, not a tile's, sets the
shift time.
