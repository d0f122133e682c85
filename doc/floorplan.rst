Tile floorplan
==============

The tile is an L: a rectangular die with a notch 40 um wide and 70 um tall
cut out of its south-west corner. The cluster places its right column of tiles as drawn
(R0) and mirrors the left column (MY), so every notch faces the spine and
the south edge, and the top's notch flops, repeaters and clock buffer go in
it. The reflex corner, the weight and psum banks, the port pins and the
denser power straps all sit on the notch's side of the tile.
The tile itself has no cell, row, wire or grid shape in the notch, and all its
signal pins stand on the notch's two inner edges.

The floorplan is built by ``flow/conv_tile/floorplan.tcl`` from the
synthesized netlist. It finds the SRAMs by their masters and orders the
activation banks by the lane index in their instance names
(``gen_lane[3].u_act_sram.u_macro``), so it follows ``LANES``. The script
measures x from the outer edge, the east edge away from the notch, and a
single setting (``notch_corner``) puts the notch at the south-west or, for a
mirrored tile, the south-east corner.

Outline
-------

The width comes from the south arm. Each lane takes 25 um of arm edge, and
the four lanes of an arm need 100 um. Between the notch and the arm a 16 um
channel holds the port registers of the notch's east edge: rows narrower than
14 um get no taps, and the bank's halo takes another micron. So the die is
100 + 16 + 40 = 156 um wide (156.006 um on the site grid).

The notch is 70 um tall because the cluster's pockets must carry all their
east-west wires in their own rows: with the tile solid below M6 in its
abstract, a 40 um notch left the cluster's global route overflowing on
7,200 gcell edges (runs/cluster_pockets.rst).

The height comes from the utilization target of 52% over the L, cells and
SRAMs together, after routing. The cells are counted as they will be after
the scan swap, since every flop becomes a larger scan flop right after the
floorplan, and grown by 12% for the taps, the clock tree and repair, which
is what a routed tile added to its scan netlist (6,513 to 7,276 um²).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after the scan swap (10,562 flops)
     - 6,513 um²
   * - Cells after routing, estimated: 6,513 x 1.12
     - 7,295 um²
   * - Twelve SRAMs (8 x 351.1 + 2 x 1,404.5 + 2 x 702.2)
     - 7,022 um²
   * - L area at 52%: (7,295 + 7,022) / 0.52
     - 27,533 um²
   * - Notch
     - 40 x 70 um, 2,800 um²
   * - Height: (27,533 + 2,800) / 156.006, on the row grid
     - 194.670 um
   * - Die
     - 156.006 x 194.670 um, 30,369 um²

The signed-off tile fills 51.8% of the L with 7,119 um² of cells, 138 um²
of taps and the SRAMs (tile-signoff-6). The height has a floor of 156 um,
where the weight banks would no longer clear the notch or the psum banks no
longer fit between the arms; it does not bind. The floorplan check allows 2
points either way. This outline is the one fixed at RTL freeze.

Macros
------

The fakerams have all their pins on the left edge on M4. Turned by 90 degrees
those pins could only be reached from M5 through the macro, so every bank
stands upright (R0 or MY), and the arms run along the north and south edges.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - Activation banks, lanes 0 to 3
     - south edge, flush, 42 um deep; pairs 0 and 50 um from the east edge,
       lane 0 outermost
     - even lane R0, odd lane MY
   * - Activation banks, lanes 4 to 7
     - north edge, flush, 42 um deep; pairs 0 and 50 um from the east edge,
       lane 4 outermost
     - even lane R0, odd lane MY
   * - Weight bank 0
     - on the notch, backing onto the arms' column 100 um from the east edge
     - R0
   * - Weight bank 1
     - on the notch, flush with the west edge
     - MY
   * - Psum bank 1
     - on the south arm, backing onto weight bank 0's column
     - MY
   * - Psum bank 0
     - on the south arm, 18 um east of psum bank 1
     - R0

In each pair of lanes the odd lane's bank is mirrored, so both pin edges
face the 33 um between the two banks. That area holds the two lanes'
multiply-accumulate units, each next to its own bank's pins. The weight banks
face each other across a 22 um channel that holds the brick registers, and
the load port's pins lead straight into it. The psum banks face each other
across the output stage, east of the reflex corner, where the crossbar and
the lane sequencers sit.

Banks of neighbouring lane pairs abut exactly, because the macros'
obstructions cover M1 to M4 and a gap of a few nanometres between two of
them breaks the spacing rules. Macros get a 1 um halo in which no row is kept, and rows that come
within a micron of the notch start at its east edge, rounded up to the site
grid (40.014 um), so their cells keep the columns of the rows above. The
rows stop one row short of the south and north edges, so that no rail, and
no stripe that meets a rail, reaches past the die.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - Notch north edge (y = 70 um), westwards from the reflex corner
     - M5
     - ``ld_valid``, ``ld_kind``, ``ld_addr``, ``ld_lane_mask``, ``ld_data``
   * - Notch east edge (x = 40 um), southwards from the reflex corner
     - M4
     - clocks and resets, credits, ``res_valid``, ``res_last``, ``res_data``,
       ring and scan ports

Pins are 0.24 um long and end on the notch edge. On the north edge they
stand two tracks (0.096 um) apart, and on the east edge four (0.192 um), so
that the 291 pins there take 56 um of the 70 um edge. At two tracks they
took 28 um, and the cluster's router, reaching each pin along its track and
turning up to M5 beside it, could not stagger its vias: 2,800 markers stood
beside each pin column (M4 spacing and V4 cut spacing). On M5 a pin skips every place within 0.2 um of a supply stripe pair,
where it would have no track to leave by on its own layer. The supply pins
are the M6 stripes.

Each pin row has a strip as deep as the pins and 0.1 um more, in which the
tile keeps its own wires off the free tracks between pins (obstructions one
wire wide, since a wider one asks the wide-metal spacing of 0.072 um) and
its vias off the layers above and below the pin layer. Both sides then reach
a pin along its own track, and no via of the tile stands beside a via of the
cluster.

Keep-out
--------

The notch has a hard placement blockage and a routing obstruction on each of
M1 to M6. The obstructions on M4 and M5 stop 0.1 um short of the edge that
carries pins on that layer, so the pins keep their spacing; a strip that thin
takes no wire of its layer.

The abstract that the cluster reads is solid on M1 to M5 and their vias over
the whole L, less a window around each pin (the pin grown by 0.072 um) and,
on the layers that the tile keeps empty in its pin strips, part of each
strip. Over the M5 pins the whole strip is open on M4, V4 and V5. Over the
M4 pins only V4 and M5 open, and only along the first 0.2 um from the
tile's edge and 0.15 um past the end pins, which leaves the cluster a via at
each pin on the two M5 tracks that keep the wide spacing from the
obstruction beyond. With the whole strip open, the cluster's router took
every result pin up on M5 inside the 0.34 um strip and left about 2,000
markers a column; with M5 shut, or open only in a window at each pin, it
found no access point on any of them. The written abstract had only grown copies of the
tile's shapes, and the cluster's router squeezed its wires into the gaps
between them and broke spacing against the real shapes. M6 keeps the
written shapes: its gaps are the cluster's only east-west tracks over the
tiles. The notch carries no obstruction or pin shape, so the L shows there as
an empty corner; the kit's technology LEF has no OVERLAP layer to draw it
with.

Power grid
----------

The grid has M1 and M2 rails on every row and M5 and M6 stripes at a 5.4 um
pitch, and its pins are the M6 stripes. Extra M5 straps halve that pitch over
the multiply-accumulate columns, extra M6 straps halve it over both arms, and
both kinds are added in a 16 um band at the reflex corner, where the notch
cuts the M6 stripes of the south arm short. The SRAMs' supply pins are M4
rails across each macro, joined by M5 straps every 2.7 um that reach the M6
stripes. The M5 to M6 vias are given a cut pitch, so that their cuts keep the
spacing of the rule deck.

Scan chains
-----------

Every flop becomes a scan flop right after the floorplan, and the chains are
stitched after the first global placement, by location. The ``core_clk``
flops are put in order along a serpentine through bands of rows 3 um high,
from the south edge up, west to east in even bands and back in odd ones, and
that order is cut into chains 0 to 2 of equal length. The ``ring_clk`` flops
form chain 3 in the same way. Each chain runs from ``scan_in[c]`` to
``scan_out[c]``, where the stitch replaces the RTL's tie to 0. A
synchronizer's first stage is always followed directly by its second stage,
so no chain ends on a first stage and a first stage drives nothing but its
second stage.

The kit's scan flop has only an inverted output, and each flop's ``SI``
takes the ``QN`` of the flop before it. A bit is therefore inverted once for
every flop that it passes, and ``scan_out[c]`` gives the bit shifted in at
``scan_in[c]`` inverted as many times as chain *c* has flops.
``build/conv_tile/scan_chains.txt`` lists every chain's flops in shift order,
with each chain's length and inversion count. The signed-off tile has
chains of 3,492, 3,492, 3,492 and 86 flops (tile-signoff-6), as the first
placed tile of the full netlist had.

The scan enable reaches its 10,731 loads, the 10,562 scan flops and the
test enables of 169 clock gates, through a tree of buffers and inverters
that the electrical repair builds after placement, 692 of them in
tile-signoff-6.

Clock tree
----------

Both clock trees are built from the placed tile with BUFx4 to BUFx12f
buffers, a BUFx16f root and a skew bound of 25 ps, so that the builder
spends no skew on timing and the port registers stay together. Clock wires
are priced with M5's resistance, on which the trunks run; the kit's default
is 2.7 times as resistive and would make the builder add levels.

The twelve SRAMs are taken off ``core_clk`` before the tree is built, since
the builder would give them a macro tree of their own, clocked apart from
the flops that feed them. Afterwards each SRAM gets its own copy of its
nearest leaf buffer, placed at its clock pin and hung one level above that
leaf. An SRAM is then clocked about one buffer (20 to 30 ps) ahead of its
flops. That eases the 50 ps hold of its inputs, which keep over 120 ps of
setup slack, and gives its read paths the same time. On the leaf net itself
the 25 fF clock pin slowed the leaf and clocked the SRAM 50 ps late.

Once the leaves are known, every scan chain is taken leaf by leaf, in the
order in which the leaves first appear along it, so that most shifts go
between flops of one clock buffer and need no hold buffer.

The constraints are then read again with the tree built, so that the port
budgets count from the registers' mean clock arrival, and setup is repaired
at SS and hold at FF with both corners loaded and a 5 ps hold margin.

Routing
-------

Global routing uses M2 to M6, and no signal goes above M6, since M7 over the
tile belongs to the cluster's spine band. Setup and hold are repaired again
on the global routes, and the stage is judged there: no overflow, and
timing met, before detailed routing starts. Filler and decap cells of every
threshold go in before detailed routing, because the decaps carry M1 shapes
that the router must see. Antenna repair and the antenna check
run on the global routes, but the kit's LEF has no antenna rules, so both
find nothing. The final stage writes the DEF, netlist and
SPEF, and the GDS is the DEF with the cells' layouts merged in by KLayout,
with each port's shape also drawn in metal.

The cluster gets the routed tile's abstract, with the notch left empty so
that the L shows, Liberty at SS, TT and FF, each written in a session with
that corner alone and without port drivers, and the netlist, SPEF and SDC
(``make views-tile``).

Check
-----

``scripts/check_floorplan.tcl`` runs in CI on the placed tile
(``make check-floorplan``). It checks the notch blockage, the utilization
over the L, the obstructions on M1 to M6 in the notch and that no cell, row
or grid shape lies there, the pin sides and layers, the routing layers, the
orientation and place of every SRAM, that no plain flop is left, that every
scan flop's enable comes from ``scan_en``, and the chains: four of them from
``scan_in[c]`` to ``scan_out[c]``, three on ``core_clk`` and one on
``ring_clk``, every scan flop in exactly one, and none ending on a
synchronizer's first stage. ``make check-floorplan-case`` plants six faults
in a copy of the placed tile (a bank turned by 90 degrees, a pin on the
die's west edge, a cell in the notch, the M3 obstruction removed, a scan
enable cut off, a chain cut open) and requires the check to fail on exactly
those six items.
