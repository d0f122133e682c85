Release 1.1
===========

Release 1.1 adds the rounding mode of ``QUANT`` bit 21 to every tile by an
ECO on release 1.0's routed tile, places spare cells at both levels, cuts
the tile's SRAM pads to a legal height, and fixes the static IR drop that
the slow corner showed. ``make signoff`` from a clean checkout of 69e49e3
(signoff-clean-3) ran its 17 steps in 101 min 57 s, all passing. Its
layouts are byte-identical to those built step by step before it (tile-eco-11,
base-cluster-2, cluster-eco-12).

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Time
     - Result
   * - ``make check-release-1.0``
     - 763 s
     - release 1.0 rebuilt from d611fd9 in its own folder; both final DEFs
       byte-identical to release-1.0's
   * - ``make base-cluster``
     - 506 s
     - the cluster laid out again from release 1.0's netlist and tile views
       with the grid fix and the fixed clock stages
       (``runs/cluster_notch_skew.rst``): 0 router markers, setup +31.4 ps
       and hold +8.6 ps in the flow's extraction, 4,562 hold cells
   * - sign-off of the base (outside ``make signoff``, by the base's own
       configuration)
     - 52 min
     - base-cluster-signoff-2: ``SIGNOFF OPEN conv_cluster: 27 passed;
       open: placement, macros, drc``, the three 'tool:' rows (11,433
       M4.W.3 markers on release 1.0's SRAM pads); setup +35.5 ps, hold
       +8.5 ps, IR 1.151% / 1.261%
   * - ``make synth-tile``, ``make synth-cluster``
     - 35 s, 18 s
     - the changed RTL synthesized afresh (35,590 and 31,075 cells)
   * - ``make eco-tile eco-tile-views``
     - 198 s
     - the tile ECO; setup +15.7 ps and hold +8.3 ps in the flow's
       extraction
   * - ``make eco-cluster``
     - 170 s
     - the cluster ECO; setup +32.5 ps and hold +8.6 ps in the flow's
       extraction
   * - tile sign-off
     - 1,445 s
     - ``SIGNOFF PASS conv_tile: 30 passed``, the frozen check among them
   * - cluster sign-off
     - 3,047 s
     - ``SIGNOFF OPEN conv_cluster (not signed off): 29 passed; open:
       placement, macros``, the two 'tool:' rows
   * - frozen lists, scan shift of both levels, four-state outputs, BIST on
       the netlist, views
     - 8 to 150 s each
     - pass, each with its bad case
   * - ``make -k targets targets-bad``
     - 90 s
     - utilization, channels, SLVT, flat timing with R11, IR sum: pass, and
       every bad case fails
   * - ``make check-drc-pads check-drc-pads-bad``, ``make ir-maps
       ir-hot-spots``
     - 4 s, 11 s
     - pass; maps and hot spots redrawn

The tile
--------

The target netlist is the changed RTL synthesized afresh (35,590 cells),
swapped to scan flops and stitched in the released chain order with QUANT
bit 21 behind bit 20. The layout tool's netlist update found 10 register
inputs with another signal (the four requantizers' lowest result bits, the
ring answer's bit 21 and the new flop among them) and built the patch from
104 gates of the new netlist. It also moved two inputs of start cells, as
its solver gave up on one net, which cost 57 ps on a multiplier path; the
stage puts such inputs back.

.. list-table::
   :header-rows: 1

   * - ECO stage (tile-eco-11)
     - Figure
   * - cells added (frozen check)
     - 556, of which 441 are spare and tie cells in 49 sets and 7 are taps
       at the drivers of nets with M6 wire
   * - cells removed, resized, moved (frozen check)
     - 0, 0, 0; the seven cells that the change left dead stay in place on
       their input nets
   * - fillers that made room
     - 604
   * - nets rerouted (frozen check)
     - 603
   * - SRAM pads cut to 0.072 um
     - 6,575
   * - M6 wires, pins, abstract
     - unchanged (the stage compares M6; ``scripts/lef_layers.py`` finds
       the abstract's pins and metal and cut layers identical, and only the
       threshold implants changed)

Sign-off (tile-signoff-11): setup +35.2 ps at SS, hold +6.0 ps, power
82.12 mW at SS, IR 0.617% (VDD) and 0.574% (VSS) against the 0.8% share,
coverage 100%, mutants 28 of 30, equivalence and RTL checks pass with the
changed RTL, drc and lvs pass with the cut pads. At TT and FF the tile
drops 0.564% / 0.523% and 0.585% / 0.542% (ir11-tile-tt, ir11-tile-ff).

The cluster
-----------

The ECO tile's abstract equals release 1.0's in its header, pins and metal
and cut layers, so the cluster base's routes over the tiles stand. The
cluster's ECO added 81 spare sets with their ties (729 cells), aimed at the
fill of each 24 um square that holds top logic; with a margin around every
cell on an M6 or M7 net kept free, as at the tile, the pockets had no room
and the legaliser took sets up to 57 um away, so the cluster keeps only the
held wires' own shapes free. 642 fillers made room, and 162 nets were
routed with 321 more over the new cells (cluster-eco-12).

Sign-off (signoff-clean-3): setup +36.6 ps, hold +8.5 ps, 675.96 mW at SS
with each tile at its own 82.12 mW, IR 1.151% (VDD) and 1.261% (VSS)
against the 1.6% share, coverage 100%, mutants 29 of 30, 0 router markers.
The frozen check against the base passes with the spare flops as its
exception: 729 cells added, none removed, resized or moved, 365 nets
rerouted. The drc passes: with the ECO tile's 0.072 um SRAM pads no M4.W.3
marker is left, where release 1.0 had 11,470, so its 'tool:' row went.
Placement and macros stay open on the command's reading of each tile as its
bounding box (37 overlaps, 20,434 cells read as off their rows, 118,316
macro overlaps); ``scripts/check_notch_cells.tcl`` passes on the ECO
cluster (206,685 standard cells against the eight L outlines).

The static drop of both levels summed at 1.25 times the virus power is
2.210% (VDD) and 2.294% (VSS) against 3% (``make target-ir-sum``). The
hot-spot report at 0.63 V (``make ir-hot-spots``) begins::

   VDD: tile 0.771% + cluster 1.439% = 2.210% against 3.0%, margin 0.790 points
   VSS: tile 0.718% + cluster 1.576% = 2.294% against 3.0%, margin 0.706 points
     cluster VDD: worst u_tile0's current point at (64.8, 125.4)
     cluster VSS: worst clkbuf_4_1_0_core_clk at (166.2, 215.2), in the spine beside pocket 1

Flat timing of both routed levels (``make targets``) passes in both modes,
with setup +15.7 ps at SS and hold +8.3 ps at FF, and R11 at 15.7 ps at SS
and 15.7 ps at FF.

GDS
---

Polygons of each layer that differ from the start, by
``scripts/gds_layer_diff.py`` (the tile flattened, against release 1.0's
GDS; the cluster's own wiring outside its tile instances, against the
base's GDS):

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Cluster
   * - gate, gate cut, active
     - 12, 1,007, 2,557
     - (in the cells)
   * - LIG, LISD, V0
     - 3,195, 9,133, 10,960
     - (in the cells)
   * - SDT, SLVT, LVT
     - 7,496, 44, 124
     - (in the cells)
   * - M1, V1
     - 2,787, 3,319
     - 0, (in the via cells)
   * - M2, V2
     - 3,793, 5,263
     - 2,348, (in the via cells)
   * - M3, V3
     - 3,287, 2,381
     - 2,387, (in the via cells)
   * - M4, V4
     - 14,502, 613
     - 1,239, (in the via cells)
   * - M5, V5
     - 289, 0
     - 455, (in the via cells)
   * - M6 to M9
     - 0
     - 0

The tile's M4 count holds the 6,575 cut pads.

Open
----

- Placement and macros at the cluster, the command's two 'tool:' rows.
- The ECO lives in the repository's own tree, not as a patch in ``eco/``
  applied to a copy, and the ECO has no sign-off configurations of its
  own (README).
