ECO stages
==========

Releases 1.1 and 1.2 are made by ECO, not by a new layout. Release 1.2's
metal-only stage has a section of its own below. In release 1.1 the tile
stage works on release 1.0's routed tile. It takes the rounding mode (``QUANT`` bit 21)
from the changed RTL, cuts the SRAM pads to a height that rule M4.W.3
allows and adds spare sets. The cluster stage works on the cluster base,
which is release 1.0's cluster laid out again with a grid fix. It adds
spare sets alone and takes the tile's new views, whose abstract must equal
release 1.0's, since the base routes over the tile's M6 as it stands. At
both levels every start cell keeps its name, master and place, the clock
nets and every wire on M6 (at the cluster M6 and M7) stay as they were,
and new cells take the place of fill. Each level has a sign-off
configuration of its own for the release (``signoff/conv_tile_eco_1_1.toml``,
``signoff/conv_cluster_eco_1_1.toml``), with the level's locked limits,
which judges the ECO layout against its start with a frozen check. The
check keeps pins, pin order, outline, placement and clock tree.

Build folders
-------------

The tree holds the frozen design: release 1.0's RTL, model, bench and
tile flow (d611fd9), and the cluster flow of the base. ``make`` builds
release 1.0's tile and the cluster base from it like any other layout.
Release 1.1 (69e49e3) lives in ``eco/1_1/`` as a patch of the RTL, model,
bench, design files and interface text, a change list and the make rules
of its stages (``eco/1_1/eco.mk``). Its stages read the patched copy and
the frozen design's layouts, and write only their own folder.

The flow's stages hash their inputs. If an ECO wrote into the frozen
design's folders, release 1.0's views would change, and the cluster's
stages, which hash the tile's views, would lay the cluster out again
(review R17). Each release therefore has a folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Folder
     - Contents
     - Target
   * - ``build/conv_tile/``
     - Release 1.0's tile, synthesized and laid out from the tree, with its
       GDS and views.
     - ``gds-tile``, ``views-tile``
   * - ``build/conv_cluster/``
     - The cluster base: the tree's cluster netlist laid out on release
       1.0's tile views with the grid fix of the slow-corner IR record (one
       more M7 pair over each column's weight bank 1) and the clock stages
       fixed for review R11.
     - ``cluster-gds``
   * - ``build/eco_1_1/src/``
     - A copy of ``rtl``, ``tb``, ``designs`` and ``doc`` with
       ``eco/1_1/change.patch`` applied. ``build/eco_1_1/designs/`` holds
       the copy's design files with their paths pointed into the copy, for
       the release's configurations.
     - ``eco-1.1-source``
   * - ``build/eco_1_1/conv_tile/``, ``build/eco_1_1/conv_cluster/``
     - The netlist of the patched RTL, the ECO stages of both levels, their
       final layouts, GDS and views.
     - ``eco-1.1-tile``, ``eco-1.1-tile-views``, ``eco-1.1-cluster``,
       ``eco-1.1-cluster-views``

The cluster ECO points the tile's own build variables at a folder that no
stage writes (``build/eco_1_1/no_tile``), so it never rebuilds a tile. No
target reads the repository's history, so an export of the tree without
``.git`` builds every release. ``make check-releases`` builds all four
layouts in order and holds their final DEFs to ``runs/releases.sha256``.

A later release adds ``eco/N_M/`` with its patch, change lists and
``eco.mk``, which calls the macros of ``flow/eco.mk``: ``eco_source_rules``
for the copy (taken from the copy of the release before it),
``eco_tile_outputs`` and ``eco_cluster_outputs`` for the GDS and views, and
``FROZEN_CONFIGS`` with the frozen-list variables of its configurations.
``RELEASE`` in the Makefile names the release that ``make signoff`` and CI
judge.

Change list
-----------

``eco/1_1/conv_tile.changes`` holds the tile's changes, one a line, the
kind first. The stages read it through ``ECO_CHANGES``.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Kind
     - Entry
     - Meaning
   * - ``netlist``
     - ``build/eco_1_1/conv_tile/synth/conv_tile.v``
     - the target, synthesized afresh from the patched RTL
   * - ``scan``
     - ``u_regs.quant[21]$_SDFF_PP0_ u_regs.quant[20]$_SDFF_PP0_``
     - a new flop and the chain flop that it follows
   * - ``pads``
     - ``M4 0.072``
     - layer and height (um) of the pads of the SRAM grid's M4-M5 vias on
       the SRAMs, and ``track`` as a third word to move each via onto the
       nearest track of the layer

Tile stage
----------

The tile stage starts from release 1.0's routed tile in
``build/conv_tile`` and runs these steps.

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
    pins 24 nm from the supply pins. With ``track`` the whole via moves
    across M4 onto the nearest M4 track, so that a pad of one track width
    lies on the track grid, and the stage fails if the new pad leaves the
    span of the old one. ``pads M4 0.024 track`` moves every via 12 nm and
    gives a pad that is on the 24 nm grid and in the width table
    (``runs/sram_pads_grid.rst``).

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

Release 1.2: metal-only stage
-----------------------------

Release 1.2 adds ``STATUS.SAT`` to every tile without touching a cell.
``flow/conv_tile/eco_metal.tcl`` works on release 1.1's routed tile
(``build/eco_1_1/conv_tile``) and writes ``build/eco_1_2/conv_tile``. Every
cell, filler and tap keeps its master and place, so the frozen check can
keep ``base_layers``. The logic is built from the spare sets that release
1.1 placed: an input is cut off its set's tie net and joined to a signal of
the fix, and an output is joined to its loads. The change takes seven gates
and five flops from sets 34, 40, 41, 46 and 47 (``doc/integration.rst``
lists what is left).

The RTL registers the four clamp conditions with the results and sets the
flag from them a cycle later, because two of the clamps arrive at 997 ps
and leave no room for a gate before a flop (``runs/tile_metal_eco.rst``).
Four spare flops on ``r_clk``, the results' own gated clock, hold the
clamps, and the flag's flop takes the ungated leaf
``clknet_leaf_128_core_clk``, which drives no port register (review R20).
The core reset and job start reach it through its D logic, since the spare
flop has no reset pin. Each flop is cut into a scan chain between two flops
of its own clock, and the stage writes the chain file that it traces from
the layout.

Change list
~~~~~~~~~~~

``eco/1_2/conv_tile.changes`` takes three kinds of line.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Kind
     - Entry
     - Meaning
   * - ``pin``
     - ``spare_34_0/A _14040_``
     - the pin leaves its net (a tie net, or the net it had) and joins the
       named net, which is made if it does not exist
   * - ``register``
     - ``u_regs.saturated spare_34_3``
     - the register of the patched RTL that a spare flop holds; the
       netlist that equivalence reads names it so
   * - ``pads``
     - ``M4 0.024 track``
     - the SRAM pads at 0.024 um, a width of the technology LEF's M4 table,
       with each via moved 12 nm onto the nearest M4 track
       (``runs/sram_pads_grid.rst``)

The tapped nets were found by simulating the netlist of the patched RTL
against 1.1's routed netlist on random register values
(``scripts/eco_taps.py``). The same script holds the connected netlist to
the patched RTL's: the next state of every register that the change adds or
feeds must match on 1,024 vectors, with the products biased to the 127/128
boundary and the address to ``STATUS``. A tap that misses the rounding
carry passes on plain random values and fails there
(``make check-eco-taps-bad``).

Wires
~~~~~

Touched nets keep their wires (review R21). The stage runs in this order.

1. **Pins.** The change list's pins move. The connected netlist is written
   for the tap check before anything is routed.
2. **Pruning.** The router writes every segment, via and patch as a path
   of its own, split at every via and junction, so a wire is a graph of
   paths between points. From each point on a pin that left the net, a
   path is taken off while it is the only one at a point that lies on no
   remaining pin, back to the first point where the wire branches.
3. **Branches.** A net that took new pins keeps its wire as special
   shapes of its own, which the router reads as fixed metal of that net,
   and for the route it holds only its new pins and its old pin nearest to
   them. The old wire's shapes on that pin stay out of the fixed copy,
   since the router finds no way into a pin under fixed metal. New nets are
   routed whole. Every other net is held, and the routed nets keep to M2 to
   M5.
4. **Merge.** The branch joins the old wire. A new via whose cut meets an
   old cut, or a new shape that old wire covers, is dropped.
5. **Checks.** A tie net whose kept wire now breaks spacing to a pin that
   left it is routed again in full on M2 and M3 (one net, ``spare_47_low``).
   The stage then fails on any router marker, any added, moved, resized or
   removed cell, any change of M6, and any change of the wire of a net that
   the change list does not touch.

The SRAM pads change after the route, and the checks judge them with the
rest. ``flow/conv_tile/final.tcl`` then writes the final views as for
release 1.1.

Cluster
~~~~~~~

The cluster keeps release 1.1's layout. ``eco/1_2/eco.mk`` compares the new
tile abstract with 1.1's and stops if it differs, writes 1.1's database out
again with the new tile views (``flow/conv_cluster/eco_final.tcl``), and
stops if the DEF is not byte-identical to 1.1's. The command refuses a
frozen start that equals the final layout, so that check of
``signoff/conv_cluster_eco_1_2.toml`` is a 'tool:' row and this comparison
stands in.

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

The targets below run in this order, from a clone or from an export of
the tree. Each ECO target builds what it needs of its own release, but it
only reads the frozen design, which must be built first.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it does
   * - ``make gds-tile views-tile``
     - builds release 1.0's tile, its GDS and views in ``build/conv_tile``
   * - ``make cluster-gds``
     - lays out the cluster base in ``build/conv_cluster``
   * - ``make eco-1.1-source``
     - copies the sources and applies ``eco/1_1/change.patch``
   * - ``make eco-1.1-tile eco-1.1-tile-views``
     - synthesizes the patched tile, runs the tile stage and writes the
       ECO tile's GDS and views
   * - ``make eco-1.1-cluster eco-1.1-cluster-views``
     - compares the abstract, runs the cluster stage and writes the ECO
       cluster's final views and GDS
   * - ``make eco-1.1``
     - all of release 1.1, the cluster's stages in a second call once the
       tile's views are written
   * - ``make eco-1.2``
     - release 1.2: the copy with ``eco/1_2/change.patch`` on 1.1's copy,
       the patched tile's netlist, the tap check, the metal-only stage, the
       tile's GDS and views, and the cluster of 1.1 with the new tile views
   * - ``make check-releases``
     - all of the above in order, then the six final DEFs against
       ``runs/releases.sha256``
   * - ``make check-eco-taps-bad``
     - the tap check on a change list that taps a clamp without its
       rounding carry, which must fail
   * - ``make check-abstract-bad``
     - the abstract comparison on a moved M6 shape, which must fail
   * - ``make frozen-lists``
     - writes each ECO configuration's ``[frozen]`` exceptions from its
       layout (the new flops and the spare sets) into
       ``signoff/NAME.frozen.toml`` for commit
   * - ``make check-frozen-lists``
     - fails if a committed list differs from the ECO layout's
   * - ``make signoff``
     - ``check-releases``, then the sign-off command on the release's
       configurations and the project's own checks on its layouts, the
       frozen lists' check among them

The footprints of both levels and the figures of their runs are in the
README.
