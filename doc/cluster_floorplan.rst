Cluster floorplan
=================

The cluster stands its eight tiles in two columns of four, with a spine
between the columns. Each tile is an L: its bounding box less a square
notch at the corner that faces the spine and the south edge, and every tile
port sits on the two edges of that notch. The two facing notches of a tile
row and the spine between them form that row's pocket, which holds the
row's load stage (``gen_row[r].u_load``) and merge stage
(``gen_row[r].u_merge``). Load beats enter at the south edge, climb the
spine from pocket to pocket and fork into the tiles; results merge down the
spine and leave at the south edge, next to where they came in. The south
strip below the tiles holds the ingress and egress queues and the entry of
``core_clk``.

.. code-block:: text

   +----------------------+        +---+        +----------------------+
   | u_tile3              |        |   |        |              u_tile4 |
   |           +----------+        |   |        +----------+           |
   |           |  notch      pocket 3 on the spine   notch |           |
   +-----------+------------------------------------------+-----------+
     ... tile rows 2 and 1 alike, each over a plain channel ...
   +----------------------+        +---+        +----------------------+
   | u_tile0              |        |   |        |              u_tile7 |
   |           +----------+        |   |        +----------+           |
   |           |  notch      pocket 0 on the spine   notch |           |
   +-----------+------------------------------------------+-----------+
   | south strip: ingress, egress, core_clk entry                      |
   +-------------------------------------------------------------------+
     ring_*, scan_* and ring_clk on the west edge; ld_*, res_* and
     core_clk on the south edge, beside the spine

The floorplan script finds the notch in the tile's abstract, as the largest
empty corner of its bounding box, and turns each column so that the notch
faces the spine and the south edge. With the notch at the tile's lower left
corner in its own frame, the right column stands R0 and the left column MY.
Tiles 0 to 3 climb the left column and tiles 4 to 7 descend the right one,
so tile *r* and tile ``7-r`` share pocket *r*, as the ring order and the
load stages expect.

Sizes
-----

All sizes below follow from the tile's abstract and the figures in this
section; the floorplan script derives them again on every run. They are
those of the signed-off tile (tile-signoff-6) and of the routed cluster
(cluster-route-11).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Size
     - Reason
   * - Tile bounding box
     - 156.006 x 194.670 um
     - tile floorplan
   * - Notch
     - 40 x 70 um
     - tile floorplan; see `Pockets`_
   * - Spine
     - 11.784 um
     - 11.988 um, the widest on the site grid within 12 um, less the moves
       that put the tiles' pins on the cluster's tracks; see
       `Tiles on the tracks`_
   * - Plain channels between tile rows
     - 4.32 um
     - 16 rows; see `Channels`_
   * - South strip
     - 20.25 um
     - 75 rows, the lowest left empty; see `South strip`_
   * - Margins, west and east
     - 1.122 and 1.242 um
     - at least the row halo, 1.08 um, so no row runs beside a tile
   * - Margin, north
     - 0.534 um
     - the row halo, 0.54 um, less the tile rows' move of 0.006 um; the
       core also stops a row short of the south and north edges, so that no
       rail reaches past the die
   * - Die
     - 326.160 x 812.430 um
     - 0.265 mm2

Rows are cut around the L of each tile, not around its bounding box, with a
halo of 1.08 um along the rows and 0.54 um across them. The notches
therefore keep their rows, and so do the spine, the south strip and the
part of each channel that lies under a pocket. The spine between two
pockets keeps its rows for the clock trunk alone: a hard placement blockage
holds every other cell off them, and the clock tree lifts it only while it
places the trunk. Slew repair had put 790 buffers there between pockets 0
and 1, one on nearly every net from one pocket to the next, and their wires
took the spine's tracks from the buses. The filler step lifts the blockage
too, so those rows hold the trunk's buffers among taps and decaps (see
`Routing and GDS`_).

Tiles on the tracks
-------------------

The tile's pins stand on the tile's own tracks, and the cluster's tracks
start at the die's origin. Each column therefore moves towards the spine by
the least amount that puts the notch's M5 pins on M5 tracks (0.048 um
pitch), and every tile row moves up by the least amount that puts its M4
pins on M4 tracks. The right column moves on by whole M5 pitches until its
notch edge, which carries the M4 pins, lies near the middle of one of the
global router's 0.57 um cells. Where the edge ran 0.12 um from a cell's
edge, the router found no room at those pins and overflowed along the whole
edge of every right-hand notch. The left column needs 0.042 um, the right
one 0.162 um and the rows 0.006 um, which leaves the spine 11.784 um wide.

Pockets
-------

A pocket is 40 + 11.784 + 40 = 91.784 um wide and 70 um tall, plus the
4.32 um of channel below it for pockets 1 to 3. The stages' registers set
the need. A load stage holds a four-beat queue of 282-bit beats and three
copies of its output register, one for each of its two tiles (274 bits,
without the tile mask) and one for the stage above (282 bits). A merge
stage holds a four-beat queue from the stage above, a one-beat queue for
each of its two tiles, and its output register. The four-beat queues of 260
bits and more read through a one-hot select that keeps a register of its
own for each eighth of the word (runs/rtl_pocket_stages.rst). Row 3 has no
stage above it, so its load stage has no copy for a stage above and its
merge stage keeps only the tile queues and its output register. Each
register becomes a scan flop of 0.36 um2.

The table gives the routed layout of cluster-route-11. Cells and taps
include the repair and hold buffers; fillers and decaps take the rest of
the rows. Pocket 0 starts at the south strip, with no channel below it,
and it also takes the cluster's ring node and register (see
`South strip`_).

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 18 20 20

   * - Row
     - Load flops
     - Merge flops
     - Rows (um2)
     - Cells and taps (um2)
     - Use of rows
   * - 0
     - 2,026
     - 1,926
     - 6,218
     - 2,120
     - 34%
   * - 1
     - 2,016
     - 1,915
     - 6,547
     - 2,087
     - 32%
   * - 2
     - 2,006
     - 1,903
     - 6,547
     - 2,119
     - 32%
   * - 3
     - 1,717
     - 800
     - 6,547
     - 1,374
     - 21%

The notch's width was set when the pockets were 40 um tall and each load
stage had a single output register. Pocket 0 then held 3,345 flops, and a
placement with scan flops, after the first repairs and before the clock
tree, put 1,635 um2 of cells and taps in it, 46% of its rows. With the
plan's first notch of 30 x 30 um, pocket 0 would have about 2,060 um2 of
rows and the same cells would fill 79% of them before the clock tree. The
pocket must also take its clock buffers and the hold buffers of the
boundary paths between the notch flops and the tile's port registers,
about 2,250 bits in all when those registers are not balanced, so the
40 um notch stood. The height was raised to 70 um when the tile's abstract
became solid below M6, so that the pockets carry their east-west wires in
their own rows (runs/cluster_pockets.rst).

The trial placement that seeds the pockets runs at a target density of 0.3,
close to the fill of the 70 um pockets. At 0.6 it packed each pocket's logic
into a third of its rows, and the global route overflowed three times as
much as it does with the logic spread.

Channels
--------

The spine is the only channel that carries logic over its whole length. The
plain channels between tile rows are 4.32 um wide, within the 12 um limit,
and keep rows only under the pockets. Outside the pockets no cell of the
top belongs in a channel, and rails there would have no strap to reach, so
those rows are left out. Under a pocket the channel adds 3.24 um of rows to
the pocket, 300 um2 in all.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Channel
     - Width
     - Limit
   * - Spine, between the columns
     - 11.784 um
     - 12 um
   * - Between tile rows 0 and 1, 1 and 2, 2 and 3
     - 4.32 um
     - 12 um

Spine band
----------

The spine buses run on M7 in a band 40 um wide, centred on the spine: the
12 um of the spine and 14 um over the inner edge of each tile, which routes
on M1 to M6 only. Between two pockets the spine carries the load beat (282
bits and its valid), the result beat (260 bits and its valid), the credit
pulses both ways, the ring of the column, the ring clock's scan chain, the
scan enable and the reset, about 570 wires. The band holds 625 M7 tracks at
the 0.064 um pitch, and the spine itself adds about 330 M3 and 250 M5
tracks, so the buses fill about half of the vertical tracks. Over the tiles
the band carries no power: the cluster's M7 straps stop at its edges, so
the tiles' M6 under the band is fed through the tile's own grid and counted
in the tile's IR analysis. One supply pair runs on the spine's centre line,
over the spine's own rows. It takes about 20 of the 625 tracks, and without
it the spine's buffers would hang on thin M5 from the pockets, up to 62 um
away. With the tiles drawing 62.5 mW each, a trial analysis of the placed
cluster against a provisional tile abstract put the worst drop in the spine
at 6.2% without the pair and 1.7% with it.

South strip
-----------

The south strip is 20.25 um tall over the full width. The ingress and egress
queues are held to the middle 172 um of it, 80 um either side of the spine,
where the stream pins are. Together they hold 1,920 flops (572 in the
ingress and 1,348 in the egress), about 700 um2 as scan flops. With the
buffers of the stream pins, the clock entry and 3,743 of the top's 5,496
hold buffers, the strip uses 21% of its rows in cluster-route-11, against
16% at the end of placement. The cluster's ring node and register have no
region of their own. Their nets draw them into pocket 0, and they stand at
the foot of tile 0's notch, about 120 um east of the ring pins, a distance
that the ring ports' 4 ns budgets easily cover.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``core_clk``
     - south
     - M5
     - under the spine's centre line, where the clock climbs the spine
   * - ``ld_*``
     - south
     - M5
     - 0.192 um apart, ending 2 um west of the spine's centre
   * - ``res_*``, ``core_rst_n``
     - south
     - M5
     - 0.192 um apart, starting 2 um east of the spine's centre
   * - ``ring_*``, ``ring_clk``, ``scan_en``, and the scan ports of tile
       row 0, region 0 and the ring chain
     - west
     - M4
     - 0.384 um apart, centred in the south strip's height
   * - Scan ports of tile rows 1 to 3 and of their pockets' chains
     - west
     - M4
     - 0.192 um apart, centred in the plain channel below the row

Every port but the two clocks has a buffer of its own, so that no port
meets logic directly. The buffers go in at the placement stage before any
repair (``flow/conv_cluster/port_buffers.tcl``), each in the free place
nearest to its pin, and are locked there and marked dont_touch together with
the wire to the pin, so that later repairs neither remove, resize nor move
them. They are ``BUFx4`` cells, the drive that the constraints assume
outside, except on the inputs that the placer's ``buffer_ports`` leaves
out: ``scan_en``, which case analysis holds, and the scan inputs of the
top's own chains (``scan_in[24]`` to ``scan_in[30]``), which have no load
until the chains are stitched. These get a ``BUFx12f`` from
``insert_buffer``, and the one on ``scan_en`` drives the scan enable's
trunk along the strip. The scan outputs of the top's chains
(``scan_out[24]`` to ``scan_out[31]``) keep the ``BUFx2`` that ties them
low in the RTL, since the chains' last flops are stitched into it at the
clock tree stage, and it is marked dont_touch after that.

In cluster-route-11, 585 of the 631 port buffers stand within 1.2 um of
their pins. The other 46 serve the scan ports in the plain channels, which
keep no rows outside the pockets, so their buffers stand at the west end of
their row's pocket, 117 to 118 um from the pin.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 58

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - rows
     - rails of the top's rows
   * - M5
     - 0.12 um
     - 5.4 um
     - over the top's rows, joined to the rails
   * - M6
     - 0.288 um
     - 5.4 um
     - over the top's rows; the tiles' own M6 stripes are their supply pins
   * - M7
     - 0.544 um
     - 5.4 um
     - land on the tiles' M6 pins and on the top's M6 straps, outside the
       spine band, and one pair on the spine's centre line
   * - M8
     - 1.6 um
     - 5.4 um
     - across the cluster
   * - M9
     - 1.6 um
     - three straps 5.4 um apart under each bump column
     - carry the bump current down

The M7 pairs are placed as mirror images about the spine's centre line, so
an R0 tile and an MY tile see their straps land on the same points of their
own M6 pins, and the grid stage stops if any tile's set differs. In
cluster-route-11 the grid stage writes 1,401 VDD and 1,346 VSS landings on
each tile's M6 pins. The tile's IR analysis is fed, in the tile's frame, at
the 1,291 VDD and 1,325 VSS of them that lie on the tile's own M6 wires
(``make tile-landings``, read by tile-signoff-6). The others lie just past
the tile's east edge or on the notch's edge, where the tile has no M6
wire.

The pitches of M7 and M8 come from a trial analysis of the placed cluster
with each tile drawing 62.5 mW, a guess at 1.25 times its power-virus
power until the tile's own figure exists. At 10.8 um the worst drop was
2.0% on both rails, at 1.25 times the power, where the cluster's share is
2.0% (1.6% at the virus power). Halving the pitch of M7
and M8 brought it to 1.5% on VDD and 1.7% on VSS, while two more M9 straps
a column gained less than 0.1%. Sign-off with each tile at its own power
(84.39 mW at the virus power, tile-signoff-6) then found 1.020% on VDD and
1.212% on VSS at the virus power, within the cluster's 1.6%, with the worst
VSS point at a clock buffer of pocket 0 beside the spine
(cluster-signoff-6). The pitches therefore stand.

Bumps lie on a 50 um grid over the whole cluster. The columns alternate
between VDD and VSS, with VDD on the spine's centre line at x = 163.02 um,
so the columns at x = 13.02 + 100k um are VSS and those at
x = 63.02 + 100k um are VDD. The rows are centred in the height and keep a
whole pad inside the die: on the 812.43 um die they stand at
y = 31.215 + 50k um, sixteen rows over seven columns, 112 bumps in all, and
the grid stage derives them from the die on every run (cluster-route-11,
written to ``signoff/conv_cluster.power.toml`` by
``make cluster-sources``). The cluster's IR analysis is fed at each bump
through nine points under its 16 um pad: the three M9 straps of the column,
each at the bump's centre and 5.4 um above and below it. A single point a
bump would force each bump's whole current through a few square microns of
thin M9, a drop that the pad does not see.

Placement
---------

The placer counts a tile's whole bounding box as taken, notch included, so
it finds only the spine's share of a pocket free, and the legaliser moves
any cell out of a notch. Global placement therefore runs with the tiles
taken out: each tile pin on a net becomes a fixed pin of the top at the
same place, and the rows cut around the L keep every cell off the tiles.
Each stage's cells are held to their half of the pocket, and the ingress
and egress to the middle of the south strip, by regions. The load stage
takes the left half, the merge stage the right half, split at the spine's
middle. The load stage's copy of the beat for the right tile joins the right
half, so each copy stands at its own tile's pins and each spine bus comes
down the band on its own side. The merge stage's queue for the left tile
stays in the right half with the grant logic, since its fill level feeds
the 260-bit select. With one output register that fed both tiles and
the next stage, every beat bit ran across the pocket and slew repair hung
about four buffers on each. A global route at the layers' usable shares
overflowed on 11,266 gcell edges before the copies, the sliced selects and
the halves, and on 9,306 after them (cluster-probe-r4 and cluster-probe-a4,
runs/cluster_pockets.rst). Synthesis names only the
registers, and the placer keeps every cell that is not a member out of a
region, so each unnamed cell joins the region that most of its neighbours
belong to. Before that, the stages' logic landed outside the pockets and
5% of the die was over its routing capacity; after it, none was.

Back in the design with its tiles, the regions are dropped, since the
legaliser would hold every new buffer out of them. The cells whose places
fall in a pocket are packed into the pocket's rows by script, nearest place
first, each with two free sites to its right for the router to reach its
pins, and fixed where they stand in a notch, and the cells of the south
strip are packed the same way. The rest of the top is legalised around
them. Repairs free the notch cells, and the script packs the pockets and
the strip again after each repair.

Before the first repair, every signal net of the top with more than 24
loads, other than the clocks and the scan enable, gets a buffer tree by
script (``fanout_trees.tcl``): its loads in compact groups of at most 12,
a ``BUFx6f`` at each group's centre, and groups of those buffers again.
These are the merge stages' grants and selects, the queue slices' one-hot
selects and a few wide enables, 303 nets and 1,753 buffers in
cluster-route-11. Slew repair had strung them through chains of up to
thirteen buffers, 800 ps on the global routes. Repairs may size the tree's
buffers. With trees from 64 loads the probe at the usable shares fell to
3,941 overflowing edges (cluster-probe-a5), and with trees from 24 loads,
the port buffers and the scan enable's tree to 140 (cluster-probe-a6).

Since neither the placer's nor sign-off's placement check can see the L, a
check of our own holds every standard cell of the top against the L outline
of every tile, taken from the abstract, and fails on any overlap. A small
case in ``tests/cases/notch_overlap`` shows it pass a legal pocket and fail
three cells over the L, one of which would be legal only if the mirrored
tile were not mirrored.

Clock tree
----------

The core clock has two kinds of sink: the top's flops and the eight tiles'
clock pins. Behind its pin a tile takes 194.5 ps at SS and 123.2 ps at FF
to reach its port registers with a 20 ps edge at the pin, and 203.5 ps and
127.7 ps with a 70 ps edge (the mean over its 439 port registers, measured
by the cluster's clock stage on the netlist and parasitics of the tile's
views at edges of 10 to 100 ps). So a tile's pin must be clocked that much
before the notch flops of its row, which drive or sample those registers,
and the chains at the pins are judged with the latency at the edge that
they give.

The top's own tree is built by the tree builder with the tiles taken out,
since it can put no buffer in a notch, and bounded to 30 ps of skew. It is
built of ``BUFx8`` and ``BUFx12f`` alone. With ``BUFx4`` levels as well,
the notch flops of pocket 1 came 11 ps later than the other pockets' at
SS but level with them at FF, a difference that no chain at the tile pins
can follow (``runs/cluster_notch_skew.rst``). The tree reaches the upper
pockets too late to feed their tiles early enough, so the tile pins get a
trunk of their own: a balanced tree of ``BUFx12f`` buffers on the spine's
centre line, from the clock pin up to the middle of the four pockets, then
down to the middle of pockets 0 and 1 and up to that of pockets 2 and 3,
and on to a tap in each pocket, with a repeater at least every 100 um.
Every pocket sees the same wire and buffers. From each tap a chain of one
to three buffers ends at the pin of each of its two tiles.

The top's tree then waits behind ``BUFx8`` buffers at its root (six in the
cluster base) until no tile's port registers come after its notch flops.
Each chain is trimmed by adding or removing a buffer, and then by the size
of its last buffer, until the worst offset over SS and FF is least. From
the clock tree on, the wires are estimated from the kit's extraction
rules. Priced by the layer values alone, the global routes of one trial
put the notch flops up to 95 ps late against the tile pins, and the
extracted wires took that back. Repairs keep every clock cell as it stands, and a chain
whose tile drifts past 10 ps in the legaliser, or on the global routes, is
trimmed again.

After detailed routing the route stage tunes the chains on its own
extraction. Each takes the sizes (``BUFx2`` to ``BUFx12f``) and thresholds
(LVT or RVT) of its last two buffers that bring the widest skew between its
notch flops and its port registers down, with the port registers' spread
about their mean counted. RVT slows a buffer more at SS than at FF, which
suits a pocket that leads at one corner and lags at the other. The second
buffer never grows, since on the east column it stands in the spine, where
a wider cell left the router no access. A chain still over 20 ps with its
port registers late loses the buffer nearest its tap. The touched nets are
routed anew, up to three times. In the cluster base two passes changed
sizes and no chain lost a buffer, and the widest pair came to 17.7 ps by
the stage's own measure. Flat timing of both routed levels
of release 1.1 puts every tile's port registers within 15.7 ps of its notch
flops at SS and at FF (targets-12).

Each tile's ring clock pin hangs on the nearest net of the ring tree through
a chain that repeats the wire every 60 um. The ring hops run from tile to
tile without a top flop between them and have the 10 ns period to spare, so
hold buffers make up for the chains' different lengths.

Scan chains
-----------

Each tile's three ``core_clk`` chains run between ports of their own,
chain 3\ *t*\ +\ *c* being chain *c* of tile *t*. The top's own flops
form chains 24 to 30 and the end of chain 31 in the layout. The scan pins
sit on the west edge beside their tile row. Those of tile rows 1 to 3,
with their pockets' chains, stand in the plain channel below the row, whose
4.32 um take the 16 pins of a row at 0.192 um. From there a scan wire can
run east along the empty channel into the pocket, without climbing the
spine or crossing a tile. The pins of row 0, region 0 and the ring chain
stand in the south strip with the ring's.

The top's ``core_clk`` flops are stitched after the clock tree, leaf by
leaf, so that most shifts stay under one clock buffer and need no hold
buffer. Each chain stays within one region, so that no scan wire runs from
pocket to pocket. Pocket 0 with the south strip below it is region 0, and
each of pockets 1 to 3 is a region of its own. A flop belongs to the pocket
of the highest tile row that starts below it, so the channel under a pocket
counts with the pocket. Within a region the leaves are taken in a
serpentine through an even number of bands of about 20 um, west to east in
the lowest, so the order starts and ends on the west side of the region,
nearest the pins. The order of each of regions 0 to 2 is cut into two
chains, and pocket 3, which has no stage above it, keeps one. The stitch
stops the flow if a chain would pass 4,000 flops. The ``ring_clk`` flops
follow tile 7's ring chain. They are taken up the east half of the cluster
and down the west half in 20 um bands, so chain 31 ends near the pins in
the south strip.

``build/conv_cluster/scan_chains.txt`` gives every chain as the netlist
holds it after the stitch: its clock, the tile chains that it threads and
the top's flops in shift order. The table gives the chains of
cluster-route-11, whose top chains hold all of the top's 16,374 flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Region
     - Clock
     - Top flops
   * - 24, 25
     - 0, pocket 0 and the south strip
     - ``core_clk``
     - 2,946 each
   * - 26, 27
     - pocket 1
     - ``core_clk``
     - 1,966 each
   * - 28, 29
     - pocket 2
     - ``core_clk``
     - 1,955 each
   * - 30
     - pocket 3
     - ``core_clk``
     - 2,518
   * - 31
     - behind the tiles' ring chains
     - ``ring_clk``
     - 122

Scan enable
-----------

``scan_en`` reaches the top's 16,374 scan flops, the test enables of 52
clock gates and the eight tiles' pins (cluster-route-11). The layout tool's
timer gives a net held by case analysis no slew, so its repairs never saw
the enable's slew and only buffered it for load and length. On the layout
of 02d1602, with 14,216 scan flops, they built 5,771 buffers in 37 levels,
with fanouts up to 493 and 1.7 ns of slew at SS on the global routes
(cluster-grt-ports-0).
The tree is therefore built by script (``flow/conv_cluster/scan_enable.tcl``)
after the first legal placement and before repair. In cluster-route-11 it
has 572 buffers, the port's included.

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 64

   * - Level
     - Cell
     - Count
     - Place and loads
   * - Port
     - ``BUFx12f``
     - 1
     - beside the pin on the west edge; the strip's trunk buffer
   * - Strip trunk
     - ``BUFx16f``
     - 1
     - spine's foot; the strip's branches and pocket 0's foot buffer
   * - Foot
     - ``BUFx16f``
     - 4
     - spine's centre line at the pocket's foot; the pocket buffer and the
       head buffer
   * - Head
     - ``BUFx16f``
     - 3
     - spine's centre line at the head of pockets 0 to 2; the foot buffer
       of the pocket above, 125 um away
   * - Pocket
     - ``BUFx16f``
     - 4
     - centre of the pocket's branches; those branches
   * - Branch
     - ``BUFx8``
     - 35
     - centre of its group; up to 16 leaves of one pocket or the strip
   * - Leaf
     - ``BUFx8``
     - 524
     - centre of its group of up to 32 sinks (516 of them), or at one
       tile's pin (8)

Groups are formed by halving the longer side of their bounding box until
each holds no more than its fanout, so they stay compact, and the packing of
the pockets then legalises every buffer near its place. A hop between
pockets carries only the next buffer, because a trunk buffer that also drove
its pocket's branches reached 274 ps of slew on the global routes. The
tree's buffers and nets are dont_touch, except the eight nets to the tile
pins, which the clock tree and routing stages must reconnect when they take
the tiles out.

The stage lifts the case analysis for a check of the tree at SS and stops
if a slew or load is over its limit. The constraints set no slew limit, so
the Liberty's 320 ps applies, and neither they nor the Liberty limit
fanout. In the placement stage of cluster-route-11 the tree has 12
levels, its worst slew is 129 ps (95 ps at the sinks) on placement
estimates, and the enable reaches its sinks 0.25 to 0.69 ns after the
port's buffer at SS, against the 4.85 ns that the shift mode leaves it. On
the routed layout, sign-off's electrical check, which times the slew of a
net held by case analysis, finds no pin of the cluster over the limit in
either mode, the worst at 219 ps on another net (cluster-signoff-6). In the
functional mode the enable is held at 0, so its 450 ps budget there is not
timed.

Routing and GDS
---------------

Global routing uses M2 to M7 for signals and M4 to M7 for clocks. The
tiles' abstracts block M1 to M5 over the L; over a tile the top has the
gaps between the tile's own M6 shapes, its only east-west tracks there, and
M7, which runs north-south and carries the spine's buses. Each layer's
capacity is cut to the share that detailed routing was measured to fill on
an earlier routed cluster (runs/cluster_pockets.rst), and the stage is
judged on the global routes before detailed routing: a fresh route with no
gcell edge over those shares, setup within 47 ps and hold met. In
cluster-route-11 the fresh route left 0 edges over, with setup +15.4 ps and
hold +12.1 ps.

Filler and decap cells of every threshold fill every row before detailed
routing. The tiles and the spine's blockages are taken out for that step,
so the notch rows and the spine between pockets are filled too. Before
that, their n-wells reached no tap (13,956 in cluster-signoff-2 and 5 in
cluster-signoff-5). After detailed routing the stage drops any supply shape
on M6 that the router's checker still finds too close to a tile's own M6,
with its via to M7 (7 in cluster-route-11), trims the tiles' clock chains
on its own extraction (see `Clock tree`_), and repairs hold there with
every other cell held in place if the worst hold slack is under 2 ps.
cluster-route-11 needed no such repair (+8.8 ps) and ended with 0 router
markers and setup +29.0 ps (runs/cluster_pockets.rst).

The GDS is the final DEF with the cells' layouts merged in by
KLayout (``flow/conv_cluster/merge_gds.py``), and each tile's abstract
replaced by the tile's own GDS, whose kit cells and vias are the same as the
top's (``make cluster-route cluster-gds``).

