Release 1.1
===========

Release 1.1 adds the rounding mode of ``QUANT`` bit 21 to every tile by an
ECO on release 1.0's routed tile, places spare cells at both levels, cuts
the tile's SRAM pads to a legal height, and fixes the static IR drop that
the slow corner showed. Its layouts were built and signed off step by step
on this machine; ``make signoff`` from a clean checkout of the release
commit has not been run. The steps, in the order that ``make signoff``
runs them:

.. list-table::
   :header-rows: 1

   * - Step
     - Run
     - Result
   * - ``make release-1.0`` and ``make check-release-1.0``
     - release-1.0-rebuild
     - release 1.0 rebuilt from d611fd9 in its own folder in 11 min 20 s;
       both final DEFs byte-identical to release-1.0's
   * - ``make base-cluster``
     - base-cluster-1
     - the cluster laid out again from release 1.0's netlist and tile views
       with the grid fix: 0 router markers, setup +20.9 ps and hold +8.3 ps
       in the flow's extraction, 5,198 hold cells
   * - sign-off of the base
     - base-tile-signoff-2, base-cluster-signoff-1
     - ``SIGNOFF PASS conv_tile: 28 passed``; ``SIGNOFF OPEN conv_cluster:
       26 passed; open: placement, macros, drc`` (the three 'tool:' rows,
       drc still on release 1.0's SRAM pads); setup +36.5 ps, hold +0.3 ps
       at the cluster
   * - ``make synth-tile eco-tile eco-tile-views``
     - tile-eco-11
     - 3 min; setup +15.7 ps and hold +8.3 ps in the flow's extraction
   * - tile sign-off
     - tile-signoff-11
     - ``SIGNOFF PASS conv_tile: 29 passed``, the frozen check among them
   * - ``make eco-cluster``
     - cluster-eco-11
     - 3 min 25 s; setup +22.0 ps and hold +8.3 ps in the flow's extraction
   * - cluster sign-off
     - cluster-signoff-11
     - ``SIGNOFF OPEN conv_cluster (not signed off): 28 passed; open: placement, macros``, the two 'tool:' rows; 53 min at eight threads
   * - own checks
     - own-checks-11, targets-11
     - scan shift of both levels, four-state outputs, BIST on the netlist,
       the views, abstract and frozen-list checks and the pad check pass,
       each with its bad case; the targets pass but R11
   * - tile release bars
     - tile-release-11
     - ``SIGNOFF PASS conv_tile: 30 passed``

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
held wires' own shapes free.

Sign-off (cluster-signoff-11): setup +37.3 ps, hold +0.5 ps (the base
+0.3 ps), 676.15 mW at SS with each tile at its own 82.12 mW, IR 1.151%
(VDD) and 1.381% (VSS) against the 1.6% share, coverage 100%, mutants 29 of
30, 0 router markers. The frozen check against the base passes with the
spare flops as its exception: 729 cells added, none removed, resized or
moved, 346 nets rerouted. The drc passes: with the ECO tile's 0.072 um SRAM
pads no M4.W.3 marker is left, where release 1.0 had 11,470, so its
'tool:' row went. Placement and macros stay open on the command's reading
of each tile as its bounding box (33 overlaps, 20,445 cells read as off
their rows, 118,443 macro overlaps); ``scripts/check_notch_cells.tcl``
passes on the ECO cluster (206,636 standard cells against the eight L
outlines). At TT and FF the cluster drops 0.936% / 1.299% and 0.789% /
1.291% (ir11-cluster-tt, ir11-cluster-ff).

The static drop of both levels summed at 1.25 times the virus power is
2.210% (VDD) and 2.444% (VSS) against 3% (``make target-ir-sum``). The
hot-spot report at 0.63 V (``make ir-hot-spots``) begins::

   VDD: tile 0.771% + cluster 1.439% = 2.210% against 3.0%, margin 0.790 points
   VSS: tile 0.718% + cluster 1.726% = 2.444% against 3.0%, margin 0.556 points
     tile: worst input3719 at (18.0, 72.1), the load port's input buffers above the notch
     cluster: worst VSS load_slew1644 at (158.6, 89.9), beside the spine in pocket 0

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
     - 2,220, (in the via cells)
   * - M3, V3
     - 3,287, 2,381
     - 2,015, (in the via cells)
   * - M4, V4
     - 14,502, 613
     - 802, (in the via cells)
   * - M5, V5
     - 289, 0
     - 181, (in the via cells)
   * - M6 to M9
     - 0
     - 0

The tile's M4 count holds the 6,575 cut pads.

Not run, or open
----------------

- ``make signoff`` from a clean checkout of release 1.1.
- R11 misses on the cluster base (``signoff/pending``, notch-skew).
- The cluster's hand-off views of release 1.1 and the layout pictures are
  not built; the pictures in ``doc/images`` are release 1.0's.
