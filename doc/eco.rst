ECO stages
==========

Release 1.1 is made by ECO, not by a new layout. The tile stage works on
release 1.0's routed tile. It takes the rounding mode (``QUANT`` bit 21)
from the changed RTL, cuts the SRAM pads to a height that rule M4.W.3
allows and adds spare sets. The cluster stage works on the cluster base,
which is release 1.0's cluster laid out again with a grid fix. It adds
spare sets alone and takes the tile's new views, whose abstract must equal
release 1.0's, since the base routes over the tile's M6 as it stands. At
both levels every start cell keeps its name, master and place, the clock
nets and every wire on M6 (at the cluster M6 and M7) stay as they were,
and new cells take the place of fill. Each level's sign-off configuration
then judges the ECO layout against its start with a frozen check, which
keeps pins, pin order, outline, placement and clock tree.

Build folders
-------------

The flow's stages hash their inputs. If the ECO wrote into the flow's own folders,
release 1.0's views would go, and the cluster's stages, which hash the
tile's views, would lay the cluster out again (review R17). The work is
therefore split over three folders.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Folder
     - Contents
     - Target
   * - ``build/release_1_0/``
     - The tree of d611fd9 with a build folder of its own, in which that
       commit's own flow rebuilds the released tile and cluster. Both final
       DEFs are held to the hashes of ``runs/release_1_0.sha256``.
     - ``release-1.0``, ``check-release-1.0``
   * - ``build/base/conv_cluster/``
     - The cluster base: release 1.0's cluster netlist and tile views, laid
       out again with the grid fix of the slow-corner IR record (one more M7
       pair over each column's weight bank 1). The tile is not laid out
       again.
     - ``base-cluster``
   * - ``build/eco/conv_tile/``, ``build/eco/conv_cluster/``
     - The ECO stages of both levels, their final layouts, GDS and the
       tile's views.
     - ``eco-tile``, ``eco-tile-views``, ``eco-cluster``

The base and the cluster ECO point the tile's own build variables at a
folder that no stage writes (``build/base/no_tile``, ``build/eco/no_tile``),
so nothing of the release is rebuilt from there. Release 1.0 is taken from
the repository's history, so a shallow clone cannot build it.

Change list
-----------

``flow/conv_tile/eco.changes`` holds the tile's changes, one a line, the kind
first.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Kind
     - Entry
     - Meaning
   * - ``netlist``
     - ``build/conv_tile/synth/conv_tile.v``
     - the target, synthesized afresh from the changed RTL
   * - ``scan``
     - ``u_regs.quant[21]$_SDFF_PP0_ u_regs.quant[20]$_SDFF_PP0_``
     - a new flop and the chain flop that it follows
   * - ``pads``
     - ``M4 0.072``
     - layer and height (um) of the pads of the SRAM grid's M4-M5 vias on
       the SRAMs

Tile stage
----------

The tile stage starts from release 1.0's routed tile in
``build/release_1_0`` and runs these steps.

1. **Target netlist.** ``flow/conv_tile/eco_target.tcl`` traces the
   released chains from the scan inputs of the base, through buffers and
   inverter pairs. It reads the netlist synthesized from the changed RTL,
   swaps its flops to scan flops, gives each flop its released master and
   stitches the chains in the released order, with QUANT bit 21 right
   behind bit 20 in the tile's chain 2 (review R19). Only the function then differs from the release.
   The stage writes the target netlist and the new chain file
   (``scan_chains.txt``).

2. **Netlist update.** The layout tool's netlist update patches the routed
   tile until its registers, macros and ports take the signals of the
   target. It drops the wires of every net that it changes, so we take
   every wire off before it and put each back on its net afterwards. Only nets that took
   new pins then need the router. New cells keep the names of the target,
   new registers among them. A new cell that would take a start cell's
   name is named ``eco_N`` instead.

3. **Dead logic kept in place.** Start cells that the update removed come
   back under their names at their places, on the nets that fed them, with
   the output left open where the net lives on with another driver. Nets
   that the update dropped with them come back under their names, with
   their old wire where it can be put back. So no start cell goes, no net
   loses a pin, and the frozen check finds nothing removed.

4. **Moved inputs put back.** Where the update cannot prove a net equal, as
   on a multiplier's inner nets, it builds the signal again from other
   nets and moves or swaps inputs of start cells, which would leave held
   wires on the wrong pins. Each such input goes back to its start net if
   that net is still driven by its start driver, and the equivalence
   checks judge the result. Scan inputs stay as the update left them,
   since the new flop joins its chain there. New cells left driving
   nothing are then removed.

5. **M6 nets tapped at their drivers.** The cluster routes between the
   tile's M6 wires, so a net with M6 wire must not grow. If such a net
   takes new loads, the loads move to a tap beside its driver: a copy of
   the driving gate on the same inputs, or a ``BUFx2`` where a register
   drives the net. Clock nets take no tap. The new flop hangs on the leaf
   of the QUANT clock gate, which drives no port register (review R18).

6. **Spare sets.** One set is placed at the centre of the logic of each
   24 um square that holds at least 20 cells. A set has 1% of the start's
   logic cells divided by the number of sets, and at least eight, with a
   tie cell of its own. The mix and the naming are in the integration notes
   (*Spare cells*).

7. **Placement in the fill.** The routed tile has no free sites
   (review R15). All fill is taken out, every other cell is locked, and the
   legaliser places the new cells. Every filler that the new cells leave free goes
   back under its own name and place, fill of the start before fill of
   earlier ECO rounds, and only where no cell stands. The gaps beside new
   cells get fill of their own. Blockages keep new cells out of two kinds
   of area. The first is the M1, M2 and V1 shapes of the nets that are
   never let go (clock nets and nets with M6 wire), because a pin under
   them could not be reached. The second is a margin of 12 sites either side
   of every cell on an M6 net, wider than the widest filler. Without it,
   where the fill beside such a cell changed, the router looked for a way
   into its pins again, found none with its nets held (a pin of
   ``_37147_``) and wired other nets across it.

8. **Route with every other wire held.** The router moves the wires of
   other nets to make room for new ones, whatever their wire type or
   dont_touch, but it leaves special nets alone. Each held net's wire is
   therefore taken off, and its shapes stand in as special wiring while the
   ECO nets are routed. The original wire goes back after the route. Nets
   whose pins changed or that have no wire are routed on M2 to M5, the tie
   nets of the spare sets on M2 and M3, and a tapped net keeps its own
   layers. A held net with an M1, M2 or V1 shape over a pin of a new cell
   is let go and routed again, except clock nets and nets with M6 wire. If
   the router stops on a start cell's pin that it cannot reach, the held
   nets over that cell are let go and the route starts again, up to eight
   times.

9. **M6 comparison.** After each route the M6 shapes of every signal net
   are compared with those of the start. The stage fails if any net's M6
   shapes differ or a net has new M6 wire (review R16).

10. **Check rounds.** The router's check follows every route. Nets with
    wire within 0.3 um of a marker are routed again, clock nets and nets
    with M6 wire excepted, for up to six rounds, and the stage fails if
    markers are left.

11. **Timing repair of the new cells.** Parasitics are extracted from the
    routes. With every start cell, every spare cell and every net with M6
    wire held, setup is repaired with a 30 ps margin and hold with a 5 ps
    margin, without moving cells, swapping pins or cloning gates. The wires
    are taken off around the repair as around the netlist update. The
    cells that it changed or added are placed in the fill, their nets are
    routed, and the check rounds run again.

12. **Start cells put back.** Hold repair makes room for its buffers by
    shifting neighbours by a site, held or not. Every start cell and start
    filler that it shifted goes back to its place before the repaired cells
    are placed. After the last check the stage fails if any start cell
    stands elsewhere than at the start.

13. **SRAM pads.** M4.W.3 forbids an M4 height that is an even multiple of
    the minimum, and the released pads of the SRAM grid's M4-M5 vias on the
    SRAM supply pins are 0.096 um high, which the cluster's drc flagged in
    release 1.0. Each such pad is cut to 0.072 um, centred on its cuts,
    with the kit's 11 nm V4 enclosure checked. Each changed via becomes a
    via of a new name, so that the cluster's GDS merge, which keeps its own
    cell for a via name that it shares, cannot bring back the old pad. A
    pad is never made larger, since the kit's SRAM abstract puts signal
    pins 24 nm from the supply pins.

The stage writes ``eco.odb`` and ``eco.def``, its footprint
(``reports/eco.txt``: cells added, dead cells kept, taps, fillers removed,
nets routed) and the names of the fillers removed
(``reports/eco_fill_removed.txt``). The tile's final stage then writes the
DEF, netlist and parasitics from the ECO database, and the GDS and views
follow as in the normal flow.

Cluster stage
-------------

1. **Abstract comparison.** ``scripts/lef_layers.py`` compares the ECO
   tile's LEF with release 1.0's, section by section. The header, every
   pin and every metal and cut layer must be equal, and the threshold
   implant layers, which change with the new cells, are reported. If the
   comparison fails, the stage stops, because the cluster must then be laid
   out again. ``make check-abstract-bad`` moves one M6 shape and must see the
   comparison fail.

2. **Start.** The stage copies the base's final database and reads the
   tile's ECO views (Liberty, netlist and parasitics) with the base's tile
   latency. The wires held equal are those on M6 and M7.

3. **Spare sets.** A set stands in each 24 um square that holds the top's
   logic: the pockets, the spine and the south strip. Each set aims at the
   centre of its square's fill rather than of its logic, since at the
   logic the pockets had no room and the legaliser took a set up to 56 um
   away. The count per set follows the tile's rule.

4. **Placement with the tiles cut out.** The tiles are taken out so that
   the notch rows count as free, and the spine's blockages are lifted.
   Both go back after the placement. Only the held wires' own M1, M2 and V1
   shapes are kept free. With the tile's 12-site margin around every cell
   on an M6 or M7 net, the pockets had no room left and the legaliser took
   sets up to 57 um away.

5. **Route and checks.** The tie nets are routed on M2 and M3 with every
   other wire held, followed by the check rounds and the comparison of M6
   and M7, as at the tile.

6. **Final.** ``flow/conv_cluster/eco_final.tcl`` writes the database, DEF,
   netlist and parasitics and the timing reports, and the GDS is merged
   with the ECO tile's GDS.

Tried and dropped
-----------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Tried
     - Why it was dropped
   * - Timing repair on placement estimates, before the route
     - It left the new logic 30 ps short.
   * - Threshold swaps of start cells in the repair
     - The route after them left markers beside one start cell that the
       check rounds could not clear; the cause was later found in changed
       fill beside cells on M6 nets, which the 12-site margin now keeps
       away, but the swaps stayed out.
   * - Copies of weak start gates in the repair
     - They left 3,172 markers beside the copies.
   * - Holding nets by dont_touch, or the router's own incremental mode
     - The router moved 116 untouched nets to make way for the new ones.
   * - Layer ranges on the routed nets alone, without taps
     - Nets with M6 wire that took new loads had their M6 wire routed
       again (38 nets in one trial).

Running
-------

The targets below run in this order from a full clone. Each target builds
what it needs from the earlier ones, except that ``eco-cluster`` only reads
the base, which must be built first.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it does
   * - ``make release-1.0``
     - rebuilds release 1.0's tile and cluster in ``build/release_1_0``
   * - ``make check-release-1.0``
     - holds both released DEFs to their hashes
   * - ``make base-cluster``
     - lays out the cluster base in ``build/base/conv_cluster``
   * - ``make eco-tile eco-tile-views``
     - synthesizes the tile from the current RTL if needed, runs the tile
       stage and writes the ECO tile's GDS and views
   * - ``make eco-cluster``
     - compares the abstract, runs the cluster stage and writes the ECO
       cluster's final views and GDS
   * - ``make eco``
     - all three ECO targets above
   * - ``make check-abstract-bad``
     - the abstract comparison on a moved M6 shape, which must fail
   * - ``make frozen-lists``
     - writes each level's ``[frozen]`` exceptions from its ECO layout
       (the new flops and the spare sets) into ``signoff/`` for commit
   * - ``make check-frozen-lists``
     - fails if a committed list differs from the ECO layout's
   * - ``make signoff``
     - release 1.0, the base, synthesis of both levels and both ECO
       stages in order, then the sign-off command at each level and the
       project's own checks, the frozen lists' check among them

The footprints of both levels and the figures of their runs are in the
README.
