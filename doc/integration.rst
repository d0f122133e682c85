Integration notes
=================

The Rukbat-CT cluster is a hard block of 326.160 x 812.430 um (0.265 mm²)
in ASAP7, and the chip places sixteen of them. It holds eight hardened
``conv_tile`` blocks in two columns of four and a thin top level on the
spine between them. The network-on-chip's load and result streams meet it
on its south edge, the configuration ring and the scan ports on its west
edge. The ports, formats, registers and reset behaviour are in the interface
document (*Rukbat-CT cluster interface*). These notes give what the chip has
to provide around the cluster and what the block hands over. Every figure
names its run, as listed in ``runs/runs.csv``. The layout figures are those
of cluster-route-11, whose final DEF the clean-checkout run signoff-clean-1
rebuilt byte for byte.

Placement
---------

The cluster is a plain rectangle with its origin at the lower left corner.
The tiles' notches, which look empty in a tile's abstract, hold the top's
pocket logic, so the chip places nothing anywhere inside the outline.

The views describe the cluster as drawn (R0), with the streams on the south
edge, and it should be placed that way. The south pins are on M5 and the
west pins on M4, so each leaves its edge along its own tracks. A cluster
turned by 90 degrees would have them across their tracks and cannot be
used. A mirrored cluster keeps every pin on a layer that leaves its edge
along its tracks, but its pins and bump columns then stand at other offsets
from its origin, and that case has not been checked. The cluster's tracks are laid from its own origin, so its pins
stand on the chip's tracks only if that origin lies on the chip's M4 and M5
track grid, a multiple of 0.048 um from the chip's track origin both ways.

The cluster's rows and rails run to its west and east edges in the south
strip, and its pins end on the die edge. The chip should keep its own rows
and cells at least as far off as the cluster keeps its rows off its tiles,
1.08 um off the west and east edges and 0.54 um off the south and north
edges.

The top routes signals on M2 to M7 and its clocks on M4 to M7, and the
tiles route on M1 to M6. Sign-off's routing check found no net above M7
(cluster-signoff-6). M8 and M9 carry only the supply grid, M8 across the
whole cluster and M9 under the bump columns. The chip should therefore
treat the cluster as follows.

.. csv-table::
   :header: "Layer", "Over the cluster"
   :widths: 18 82

   "Placement", "Hard blockage over the whole outline."
   "M1 to M7", "Blocked over the whole outline. The spine buses use M7 in a
   40 um band on the spine's centre line, and M7 supply pairs run every
   5.4 um over the rest."
   "M8", "Blocked over the whole outline by VDD and VSS straps 1.6 um wide,
   a pair every 5.4 um."
   "M9", "Blocked in a band 12.4 um wide centred on each bump column, which
   holds three straps of 1.6 um, 5.4 um apart. The 37.6 um between two
   bands holds no shape of the cluster. A chip wire there, running
   north-south, was not present in any analysis of the cluster."

Ports and budgets
-----------------

Budgets are the delays that the constraints
(``constraints/conv_cluster.func.sdc`` and ``.shift.sdc``) leave outside
the cluster. They count from the mean clock arrival at the cluster's own
registers, not from the clock pin (see `Clocks and resets`_ for that
arrival). The two resets have no port budget. Each is bounded from its pin
to the first flop of its synchronizer with clock latency ignored, and its
hold is not checked. The drivers and loads are those that the constraints
assume outside, ``BUFx8_ASAP7_75t_L`` on the clocks, ``BUFx4_ASAP7_75t_L``
on every other input and 10 fF on every output.

.. csv-table::
   :header: "Group", "Edge", "Layer", "Count", "Dir", "Budget (ps), func / shift",
            "Counted from", "Driver or load"
   :widths: 26 6 7 7 6 18 14 16

   "``core_clk``", "S", "M5", "1", "in", "period 937 / 10,000", "", "BUFx8"
   "``ring_clk``", "W", "M4", "1", "in", "period 10,000 / 10,000", "", "BUFx8"
   "``ld_valid``, ``ld_kind``, ``ld_tile_mask``, ``ld_addr``,
   ``ld_lane_mask``, ``ld_data``", "S", "M5", "283", "in", "420 / 4,850", "``core_clk``", "BUFx4"
   "``ld_ready``", "S", "M5", "1", "out", "420 / 4,850", "``core_clk``", "10 fF"
   "``res_valid``, ``res_data``, ``res_last``,
   ``res_tile``", "S", "M5", "261", "out", "470 / 4,850", "``core_clk``", "10 fF"
   "``res_ready``", "S", "M5", "1", "in", "470 / 4,850", "``core_clk``", "BUFx4"
   "``core_rst_n``", "S", "M5", "1", "in", "937 to the synchronizer,
   both modes", "the pin", "BUFx4"
   "``ring_in_valid``,
   ``ring_in_data``", "W", "M4", "9", "in", "4,000 / 4,850", "``ring_clk``", "BUFx4"
   "``ring_out_valid``,
   ``ring_out_data``", "W", "M4", "9", "out", "4,000 / 4,850", "``ring_clk``", "10 fF"
   "``ring_rst_n``", "W", "M4", "1", "in", "4,000 to the synchronizer,
   both modes", "the pin", "BUFx4"
   "``scan_en``", "W", "M4", "1", "in", "held at 0 / held at 1", "not timed", "BUFx4"
   "``scan_in[30:0]``", "W", "M4", "31", "in", "450 / 4,850", "``core_clk``", "BUFx4"
   "``scan_out[30:0]``", "W", "M4", "31", "out", "hold only / 4,850", "``core_clk``", "10 fF"
   "``scan_in[31]``,
   ``scan_out[31]``", "W", "M4", "1, 1", "in, out", "4,000 / 4,850", "``ring_clk``", "BUFx4, 10 fF"

The pin shapes are 0.024 x 0.084 um and end on the die edge. In the final
DEF of cluster-route-11 the south pins stand 0.192 um apart, with ``ld_*``
from x = 106.476 to 160.812 um, ``core_clk`` at 163.020 um on the spine's
centre line, then ``core_rst_n`` and ``res_*`` from 165.036 to 215.340 um.
On the west edge the ring ports, ``ring_clk``, ``ring_rst_n``, ``scan_en``
and the scan ports of tile row 0, chains 24 and 25 and chain 31 stand
0.384 um apart in the south strip from y = 2.652 um. The other scan ports
stand in the channel below their tile row, up to y = 616.332 um.

Every port but the two clocks has a buffer of its own, and sign-off finds
no port that meets logic (cluster-signoff-6). In the same DEF the first
cell of 587 ports, the clocks among them, stands within 2 um of the pin. The 46 scan ports
in the channels are the exception. The channels keep no rows outside the
pockets, so their buffers stand at the west end of their row's pocket,
about 118 um from the pin.

Streams
~~~~~~~

The load and result streams are plain valid/ready interfaces, registered
inside the cluster near their pins. The network-on-chip sees ``ld_ready``
and ``res_valid`` change only at clock edges, including on reset. The load
stream's 420 ps is tight, since the worst setup path of the whole cluster
runs from ``ld_valid`` into the ingress credit counter, with 30.9 ps left
at SS (cluster-signoff-6). Every output keeps at least 172 ps of setup at
SS and 54 ps of hold at FF.

The cluster's own tree takes ``core_clk`` from its pin to its registers in
594 ps at SS and 368 ps at FF on the average (cluster-signoff-6). Flat
timing of both routed levels gave about 585 ps and 360 ps (flat-timing-3).
The stream's port registers are clocked within 12 ps of that mean, and the
tiles' port registers within 20 ps of the top's flops that face them
(18.7 ps at SS and 19.9 ps at FF, flat-timing-3). The tiles' clock pins
are fed about 200 ps at SS and 120 ps at FF earlier, to make up for the
tile's own tree (tile-signoff-6). The chip's tree must therefore deliver
``core_clk`` to the cluster's pin that much earlier than to the
network-on-chip registers that face the streams, or the stream budgets move
by the difference. These figures move by a few picoseconds with each
layout.

Clocks and resets
-----------------

``core_clk`` runs at 1.067 GHz (937 ps) and is shared with the memory
controller. It enters on the south edge, and the cluster balances its own
tree to the eight tiles. ``ring_clk`` runs at 100 MHz, asynchronous to the
core clock, and enters on the west edge. Both resets may be asserted and
released at any time and in any order. Each is synchronized inside the
cluster on assertion and release by two flops of its own clock and held for
at least 16 cycles. A reset pulse shorter than one cycle of its clock may be
missed.

.. csv-table:: Mean arrival at the cluster's registers after the clock pin (cluster-signoff-6)
   :header: "Clock", "SS", "TT", "FF", "Port registers, farthest from the mean"

   "``core_clk``", "594 ps", "450 ps", "368 ps", "878 registers, 9.5 ps at SS
   and 11.9 ps at FF"
   "``ring_clk``", "415 ps", "322 ps", "268 ps", "63 registers, 5.8 ps"

The ring clock must run while the core reset is asserted if software wants
to read the ring during that time. The tiles answer such reads with
status 1.

Bring-up sequence
-----------------

1. Release ``ring_rst_n`` and ``core_rst_n``, and wait for ``ld_ready``.
2. Optionally run memory BIST on every tile (``CTRL.BIST``), poll
   ``STATUS`` until bit 2 is set, and read ``BIST_FAIL``.
3. For each tile, write the layer registers and ``CTRL.START``, then
   stream that tile's weights and activations in the order of the
   interface's *Work order* section, with ``ld_tile_mask`` selecting the
   tile.
4. Collect results by ``res_tile``. Each tile's beats arrive in its loop
   order.

Scan
----

The cluster has 32 scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Each tile's three ``core_clk`` chains come straight out to ports of their
own, and chain 3\ *t*\ +\ *c* is chain *c* of tile *t*, so tile 5's chain 1
is chain 16. The top's own ``core_clk`` flops form chains 24 to 30, each
within one region of the floorplan. Chain 31 threads the ``ring_clk``
chains of tiles 0 to 7 in ring order and then the top's ``ring_clk`` flops.
The lengths below are from the chain files of release 1.1: the tile's as
its ECO stage writes it (``build/eco_1_1/conv_tile/scan_chains.txt``) and
the top's from the cluster base (``build/conv_cluster/scan_chains.txt``),
which the cluster's ECO leaves as it is. The top's chains add up to the
16,374 registers that sign-off counts in the top. Release 1.1 added one
flop to each tile, QUANT bit 21, right behind bit 20 in the tile's chain 2,
so every third tile chain is one flop longer than in release 1.0.

.. csv-table::
   :header: "Chain", "Flops of", "Clock", "Flops", "Shift at 100 MHz"
   :widths: 14 40 14 14 18

   "3\ *t* and 3\ *t*\ +1", "one tile's chain 0 or 1", "``core_clk``", "3,492 each", "34.9 us"
   "3\ *t*\ +2", "one tile's chain 2", "``core_clk``", "3,493 each", "34.9 us"
   "24, 25", "the top, pocket 0 and the south strip", "``core_clk``", "2,946 each", "29.5 us"
   "26, 27", "the top, pocket 1", "``core_clk``", "1,966 each", "19.7 us"
   "28, 29", "the top, pocket 2", "``core_clk``", "1,955 each", "19.6 us"
   "30", "the top, pocket 3", "``core_clk``", "2,518", "25.2 us"
   "31", "the tiles' ``ring_clk`` chains,
   then the top", "``ring_clk``", "810 (8 x 86 + 122)", "8.1 us"

Both clocks shift at up to 100 MHz (10 ns), the rate at which the shift
mode is signed off, and all chains shift at once. A pattern therefore takes as
many shift cycles as the longest chain, 3,493 cycles or 34.9 us, and the
unload of one pattern overlaps the load of the next. A set of 1,000
patterns shifts in about 35 ms. The top's chains grow with the top's logic,
and the flow stops at 4,000 flops a chain. Above 3,493 flops a chain of the
top, not a tile's, would set the shift time.

The kit's scan flop has only an inverted output, so a bit is inverted once
for every flop that it passes. Chains 28 and 29 and the tiles' chains
3\ *t*\ +2 have an odd number of flops and return each bit inverted, and
every other chain returns it as shifted in. The chain file gives each chain's flops in shift order and its
inversion count. ``make scan-sim-cluster`` shifts every chain of the routed
netlist and passes (cluster-route-11, and again in signoff-clean-1).

There is no separate test-mode pin. ``scan_en`` is the scan enable of every
scan flop and the test enable of every clock gate, so with it high every
gate is open. It must be held low in functional operation, where the scan
outputs follow flops of the design and carry nothing to use. The
constraints hold it at 0 in the functional mode and at 1 in the shift mode,
so it is never timed as a signal. Its buffer tree reaches every scan flop
and clock gate of the top and the eight tiles' pins 0.25 to 0.69 ns after
the pin at SS, on the placement stage's estimates (cluster-route-11). It must therefore
change at the shift rate, and it cannot switch within one ``core_clk``
cycle. Both resets may stay asserted while shifting, since every flop
resets synchronously and the scan enable selects the scan input over it,
and the shift simulation holds them so. Capture is not simulated.

Spare cells
-----------

Release 1.1 placed spare cells at both levels for later changes that touch
metal alone. They stand in sets, each set near the logic of one 24 um
square of the floorplan, and every set holds the same eight cells in the
kit's LVT flavour: ``NAND2x1``, ``NOR2x1``, ``INVx2``, ``SDFHx1``,
``AO22x1`` (a 2:1 mux with the inverter), ``XOR2x1``, ``BUFx2`` and
``AO21x1``. All inputs of a set, the flop's clock, scan enable and scan
input among them, sit on one net from the set's own ``TIELOx1``, routed on
M2 and M3, and every output is open. The cells are named
``spare_S_N`` (set S, cell N, the flop is N = 3) and the tie
``spare_S_tie``. An unused spare flop is on no clock tree and in no scan
chain.

.. csv-table::
   :header: "Level", "Sets", "Cells with ties", "Share of the level's cells", "Cells within 20 um of a set"
   :widths: 16 12 18 22 32

   "tile, every one", "49", "441", "1.1%", "99.9% (farthest 29.8 um)"
   "cluster top", "81", "729", "1.6%", "100.0% (farthest 63.3 um)"

``python3 scripts/spare_report.py DEF 20`` lists every set with its place
and cells, and the reach, from the final DEF of either level. The
cluster's sets lie in the four pockets, along the spine and in the south
strip, where the top's logic is. The cluster holds more than the planned
1% because every set holds the whole mix and 81 squares hold top logic.

A metal-only change takes the cells of the nearest set: it cuts the wanted
inputs off the tie net, wires them to the signals of the fix, and wires the
output to its load, all on the routing layers above the cells' own
(M2 and up). A spare flop used that way must also get its clock from a
leaf of the tree near it and be cut into a scan chain, and the chain file
must be written again. The base layers (cells, fill, taps and the M1 rails)
stay as they are.

Release 1.2 (``STATUS.SAT``, ``doc/eco.rst``) used twelve spare cells of
the tile, in five sets beside the output stage and the register bank. The
flops are in chains 0 to 2 now and four of them are on ``r_clk``. What is
left in each tile:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Region
     - Sets
     - Spare cells left
   * - Output stage, requantizers
     - 40, 41, 46, 47
     - 40: all but the flop; 41: ``NAND2x1``, ``NOR2x1``, ``INVx2``,
       ``XOR2x1``, ``BUFx2``, ``AO21x1``; 46: all but the flop and
       ``NAND2x1``; 47: all but the flop
   * - Register bank
     - 34
     - ``NOR2x1``, ``XOR2x1``, ``BUFx2``
   * - Everywhere else
     - the other 44
     - all eight cells of each set
   * - Whole tile
     - 49
     - 380 of 392 spare cells, 44 flops

The cluster's 81 sets are untouched by release 1.2.

Bumps and supply grid
---------------------

The chip's bumps lie on a 50 um grid over the whole cluster, and the chip
joins the cluster's grid at M9 under each bump. The cluster draws no pad
itself. Bump columns alternate between VSS and VDD, with VDD on the spine's
centre line, and the rows keep a whole 16 um pad inside the die. The grid
stage derives them from the die on every run and writes them to
``signoff/conv_cluster.power.toml``.

.. csv-table::
   :header: "Item", "Place, from the cluster's origin"
   :widths: 30 70

   "VSS columns", "x = 13.02, 113.02, 213.02 and 313.02 um"
   "VDD columns", "x = 63.02, 163.02 and 263.02 um"
   "Rows", "y = 31.215 + 50\ *k* um, *k* = 0 to 15"
   "Bumps", "112, of which 48 VDD and 64 VSS"
   "M9 under each bump", "three straps 1.6 um wide, 5.4 um apart, centred on the column"

Since the nets of the columns are fixed, the chip's bump grid must put a
VSS column at 13.02 um and a row at 31.215 um from each cluster's origin.
On a uniform grid of alternating columns, clusters side by side therefore
stand a multiple of 100 um apart in x and of 50 um in y.

Below M9 the grid has M8 straps 1.6 um wide across the cluster, a VDD and
VSS pair every 5.4 um, and M7 pairs of 0.544 um every 5.4 um, which land on
the tiles' M6 supply pins and on the top's M6 straps. The M7 pairs keep out
of the 40 um spine band, except one pair on the spine's centre line and
one pair over each column's weight bank 1, 8.36 um into the tiles. M6 and
M5 straps at 5.4 um and M1 and M2 rails feed the top's rows. The cluster
floorplan document (*Power grid*) derives these sizes.

Power and currents
------------------

The table below is release 1.0's, at TT (0.70 V). Release 1.1 takes the
power at SS (0.63 V): each tile 82.12 mW (tile-signoff-11), whose current
per rail is 130 mA, 8% over the table's 121 mA, since the SRAMs' array power
does not fall with the supply; the cluster's is in ``runs/release_1_1.rst``.
The bump currents below were not recomputed at SS. The power figures are
the sign-off's at TT (0.70 V), over the steady window
of the power-virus workload (``test=workload +ring_ns=10``, 704.7 ns), with
each tile at the power of its own sign-off run. The SRAMs are counted at
the specification's 2 mW per activation bank, 3 mW per partial-sum bank and
5 mW per weight bank, and have a typical view only, so every figure below
is an estimate. The current is the power divided by 0.70 V, the supply of
the IR analysis.

.. csv-table::
   :header: "Item", "Virus power", "1.25 x virus power", "Run"
   :widths: 40 20 20 20

   "Cluster", "698.64 mW", "873.3 mW", "cluster-signoff-6"
   "Each tile", "84.39 mW", "105.5 mW", "tile-signoff-6"
   "The top's own cells", "23.5 mW", "29.4 mW", "cluster-signoff-6"
   "Current per rail, cluster", "998 mA", "1,248 mA", "cluster-signoff-6"
   "Current per rail, each tile", "121 mA", "151 mA", "tile-signoff-6"
   "Per VDD bump, mean and largest", "20.8 mA, 33.4 mA", "26.0 mA, 41.8 mA", "cluster-signoff-6"
   "Per VSS bump, mean and largest", "15.6 mA, 24.9 mA", "19.5 mA, 31.1 mA", "cluster-signoff-6"

Sixteen clusters draw 11.2 W at the virus power, 16.0 A a rail. The current
of each bump is the sum of the IR analysis's branch currents
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of cluster-signoff-6)
over every branch that leaves one of the bump's nine feed points. The sums
come to 998.1 mA on each rail, the total current. The largest bumps are in
the west VDD column (x = 63.02 um, y = 681.215 um) and the west VSS column
(x = 13.02 um, y = 631.215 um). The analysis draws each tile's current at a
single point of the tile, so the share between bumps is an estimate, while
the totals are not.

IR drop
-------

The specification allows 3% static drop per rail at 1.25 times the
power-virus power, at the slow corner (SS, 0.63 V). Since the drops of the
two levels add, the limit is shared out as 1.6% for the cluster and 0.8% for
the tile at the virus power (2.0% and 1.0% at 1.25 times). The cluster is
fed at nine points under each bump, on its three M9 straps, and the tile
where the cluster's M7 straps land on its own M6 wires (1,325 VDD and 1,359
VSS points of the 1,435 and 1,380 landings that the grid stage writes).
Both are held at the ideal supply there, so any drop of the chip's own
before the bump comes on top of these figures. The power is taken at SS
for release 1.1; release 1.0 took it at TT.

.. csv-table::
   :header: "Level", "Share", "VDD", "VSS", "Run"
   :widths: 24 10 24 24 18

   "Tile", "0.8%", "0.617%, 3.89 mV at the load port's input buffers", "0.574%, 3.62 mV at the
   load port's input buffers", "tile-signoff-11"
   "Cluster", "1.6%", "1.151%, 7.25 mV at tile 0's current point", "1.261%, 7.95 mV at a
   clock buffer in the spine beside pocket 1", "signoff-clean-3"
   "Both, at 1.25 x virus power", "3%", "2.210%", "2.294%", "signoff-clean-3"

At TT (0.70 V) the tile drops 0.564% and 0.523% and the cluster 0.936% and
1.187%; at FF (0.77 V) 0.585% and 0.542%, and 0.839% and 1.187% (runs
ir11-tile-tt, ir11-tile-ff, ir12-cluster-tt, ir12-cluster-ff, the cluster
with each tile at its power as signed off at SS). Release 1.0's tile
dropped 0.814% at SS at the centre of weight bank 1, under the spine band,
13 um from the nearest landing; release 1.1's cluster lands one more M7
pair over each column's weight bank 1 (``runs/ir_slow_corner.rst``). The
maps of both rails of both levels are in ``doc/images``
(``make ir-maps``).

Hand-off views
--------------

``make views`` builds every view of both levels of the frozen design from
the repository alone, and ``make views-tile`` and ``make views-cluster``
build one level each. ``make eco-1.1`` writes release 1.1's views under the
same names in ``build/eco_1_1/conv_tile/`` and ``build/eco_1_1/conv_cluster/``.
The tile's views are also the cluster's inputs, written from the routed
tile. Run times are given in the README. A whole ``make signoff`` from a
clean checkout, which builds both levels to GDS and signs them off, took
87 min 2 s (release-1.0).

.. csv-table::
   :header: "View", "Tile, in ``build/conv_tile/``", "Cluster, in ``build/conv_cluster/``"
   :widths: 24 38 38

   "GDS", "``final/conv_tile.gds``", "``final/conv_cluster.gds``"
   "Abstract (LEF)", "``views/conv_tile.lef``", "``views/conv_cluster.lef``"
   "Liberty at SS, TT and FF", "``views/conv_tile.ss.lib``, ``.tt.lib``,
   ``.ff.lib``", "``views/conv_cluster.ss.lib``, ``.tt.lib``, ``.ff.lib``"
   "Netlist", "``views/conv_tile.v``", "``views/conv_cluster.v``"
   "SPEF", "``views/conv_tile.spef``", "``views/conv_cluster.spef``"
   "SDC, functional and shift", "``views/conv_tile.func.sdc``,
   ``views/conv_tile.shift.sdc``", "``views/conv_cluster.func.sdc``,
   ``views/conv_cluster.shift.sdc``"

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). Each Liberty view of either level is written in a session
with its own corner alone and without port drivers, since a driver on the
clock pin would be counted into every arc.

The cluster's abstract obstructs M1 to M8 and their vias over the whole
die, less a window of 0.072 um around each signal pin, as the table under
`Placement`_ asks. Its supply pins are the M9 straps under the bump
columns (9 for VDD, 12 for VSS, 1.6 um wide), and M9 holds nothing else of
the cluster, so the chip's M9 may run between the bands. The layout tool's
own abstract left gaps between the cluster's shapes on every layer (a third
of M7 was covered) and gave the supplies as slivers at the die edge. One set of extraction rules
serves every corner in this kit, so one SPEF serves all three. The
cluster's GDS has each tile's own GDS merged in. The SRAMs are the kit's
fakeram macros, which have a typical timing view only and no layout, so
both GDS files hold them as empty cells, and every figure that rests on
them is an estimate. The chip merges the real SRAM layouts in their place.

Open sign-off rows
------------------

The tile signs off whole (``SIGNOFF PASS conv_tile: 29 passed``,
tile-signoff-6 and release-1.0). The cluster's sign-off ends
``SIGNOFF OPEN`` on three rows alone (release-1.0). Each is marked
'tool:' in ``signoff/pending``, because the fault lies in how the command
reads the hierarchy, and a check of our own stands in for each and passes.

.. list-table::
   :header-rows: 1
   :widths: 12 32 26 30

   * - Row
     - What the command could not judge
     - What stands in
     - What the chip should check
   * - placement
     - It reads each tile as its bounding box, so the top's cells in the
       notches count as overlaps (37, and 20,387 fill cells read as off
       their rows, in cluster-signoff-6).
     - ``scripts/check_notch_cells.tcl`` holds every standard cell of the
       top against the L outline of every tile.
     - Nothing at the chip's own level, where the cluster is a rectangle.
       A tool that reads the cluster's DEF with its tiles shows the same
       overlaps. A real overlap would show as shorts in the chip's LVS of
       the merged GDS.
   * - macros
     - The same notch cells and fillers, reported as 117,328 overlaps with
       the tiles' bounding boxes (cluster-signoff-6).
     - The same check.
     - As for placement.
   * - drc
     - One rule, M4.W.3, with 11,470 markers on 542 of the die's 2,706
       windows (cluster-signoff-6). Each is the M4 pad (0.312 x 0.096 um)
       of a via of the tile's SRAM grid on an SRAM's M4 supply pin. Inside
       the tile's GDS the command reads the SRAMs as empty cells, so the
       pads stand alone, while the tile's own drc draws the SRAMs' pins and
       passes.
     - ``make check-drc-pads`` (``scripts/check_drc_sram_pads.py``) finds
       every marker on an SRAM, and fails on one elsewhere.
     - The chip's DRC with the real SRAM layouts merged must show M4.W.3
       clean at those pads. The command ran on a sample of windows, so the
       chip's own DRC is the first to cover the whole cluster.

The SRAM pads have changed twice since. Release 1.1 cut them to 0.072 um,
which passes the deck but is not a width of the technology LEF's M4 table
(0.024, 0.120, 0.216 um and up) and leaves their edges 12 nm off the 24 nm
grid. Release 1.2 draws them 0.024 um wide, with each M4-M5 via moved
12 nm onto the nearest M4 track, so that every pad is in the width table
and on the grid, inside its supply pin, and at least 0.820 um from the
nearest SRAM signal pin (``make check-sram-pads``,
``runs/sram_pads_grid.rst``). The SRAMs are still black boxes, so the chip
team must run the M4 and V4 rules again with the real SRAM layout merged.

The tiles stand at a pitch of 198.990 um, which is not a multiple of
24 nm. Only ``u_tile0`` and ``u_tile7`` lie on the cluster's own M4
grid, and the other six are 6, 12 or 18 nm off it with all of their metal.
The kit's deck has its grid check switched off, so nothing here judges it;
a chip flow that checks the grid at the cluster will see it.

The kit also limits what sign-off could check. It has no LVS deck, so
sign-off traced the GDS's metal and vias to the cells' pins and extracted
no device, and at the cluster it traced each tile to its pins only. The kit
has no antenna rules either. Sign-off's DRC leaves 771,501 markers at the
cluster in 14 rules that the kit's stock blocks break too, and does not
judge them (cluster-signoff-6).
