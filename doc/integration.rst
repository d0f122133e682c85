Integration notes
=================

These notes are for the chip team that places sixteen Rukbat-CT clusters.
The ports, formats, registers and reset behaviour are in the interface
document (*Rukbat-CT cluster interface*); this page covers what the chip
level has to provide and what the block hands over.

Clocks and resets
-----------------

``core_clk`` runs at 1.067 GHz (937 ps) and is shared with the memory
controller; it enters on the south edge and the cluster balances its own
tree to the eight tiles. ``ring_clk`` runs at 100 MHz, asynchronous to the
core clock, and enters on the west edge. Both resets may be asserted and
released at any time and in any order: each is synchronized inside the
cluster on assertion and release and held for at least 16 cycles. A reset
pulse shorter than one cycle of its clock may be missed.

The ring clock must run while the core reset is asserted if software wants
to read the ring during that time; the tiles answer such reads with
status 1.

Streams
-------

The load and result streams are plain valid/ready interfaces on the south
edge, registered at the cluster pins on both sides. The network-on-chip
sees ``ld_ready`` and ``res_valid`` change only at clock edges, including
on reset. The input budget is 420 ps for ``ld_*`` and 470 ps for
``res_*``, counted from the mean clock arrival at the pin registers, in
both directions.

The cluster's own clock tree takes ``core_clk`` from its pin to its
registers in about 585 ps at SS and 360 ps at FF. The stream's pin
registers in the south strip are clocked within a few picoseconds of that
mean, and the tiles' port registers within 20 ps of it (the tiles' clock
pins are fed about 200 ps at SS and 120 ps at FF earlier, to make up for
the tile's own tree). The chip's tree must therefore deliver ``core_clk``
to the cluster's pin about that much earlier than to the network-on-chip
registers that face the streams, or the stream budgets move by the
difference. These figures come from flat timing of both routed levels
(``make target-flat-timing`` on cluster-route-11) and move by a few
picoseconds with each layout.

Bring-up sequence
-----------------

1. Release ``ring_rst_n`` and ``core_rst_n``; wait for ``ld_ready``.
2. Optionally run memory BIST on every tile (``CTRL.BIST``), poll
   ``STATUS`` until bit 2 is set, and read ``BIST_FAIL``.
3. For each tile, write the layer registers and ``CTRL.START``, then
   stream that tile's weights and activations in the order of the
   interface's *Work order* section, with ``ld_tile_mask`` selecting the
   tile.
4. Collect results by ``res_tile``; each tile's beats arrive in its loop
   order.

Scan
----

The cluster has 32 scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Each tile's three ``core_clk`` chains come straight out to ports of their
own: chain 3\ *t*\ +\ *c* is chain *c* of tile *t*, so tile 5's chain 1 is
chain 16. The top's own ``core_clk`` flops form chains 24 to 30, each
within one region of the floorplan, and chain 31 threads the ``ring_clk``
chains of tiles 0 to 7 in ring order and then the top's ``ring_clk``
flops. Shift at up to 100 MHz with ``scan_en`` high. All chains shift at
once, so a pattern takes as many shift cycles as the longest chain. In
functional operation ``scan_en`` must be held low, and the scan outputs
then follow flops of the design and carry nothing to use.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 14 18

   * - Chain
     - Flops of
     - Clock
     - Flops
     - Shift at 100 MHz
   * - 0 to 23
     - one tile's chain each
     - ``core_clk``
     - 3,492 each
     - 34.9 us
   * - 24, 25
     - the top, pocket 0 and the south strip
     - ``core_clk``
     - 2,627 each
     - 26.3 us
   * - 26, 27
     - the top, pocket 1
     - ``core_clk``
     - 1,662 each
     - 16.6 us
   * - 28, 29
     - the top, pocket 2
     - ``core_clk``
     - 1,651 each
     - 16.5 us
   * - 30
     - the top, pocket 3
     - ``core_clk``
     - 2,214
     - 22.1 us
   * - 31
     - the tiles' ``ring_clk`` chains, then the top
     - ``ring_clk``
     - 810 (8 x 86 + 122)
     - 8.1 us

A pattern therefore shifts in 3,492 cycles, 34.9 us at 100 MHz. The
figures of the top's chains are from the stitch of run cluster-scan-3, and
they move with the top's logic; the flow holds every chain of the top to
at most 4,000 flops. The kit's scan flop has only an inverted output, so a
bit is inverted once for every flop it passes. The chain files that the
flow writes give each chain's flops in shift order and its inversion count.

Power
-----

The cluster is fed from bumps on a 50 um grid whose columns alternate VDD
and VSS, through M9 straps under the bump columns, M8 straps across and M7
straps that land on the tiles' M6 supply pins. Static IR drop at 1.25 times
the power-virus power is budgeted at 3% per rail, shared as 1% for the
tile and 2% for the cluster (0.8% and 1.6% at the virus power).

Hand-off views
--------------

``make`` builds every view from the repository alone. The tile's views are
the cluster's inputs and are written from the routed tile.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Where and how
   * - Tile abstract (LEF with the L outline)
     - ``build/conv_tile/views/conv_tile.lef`` (``make views-tile``)
   * - Tile Liberty, SS, TT and FF
     - ``build/conv_tile/views/conv_tile.{ss,tt,ff}.lib``, each written in
       its own session from the SDC without a driving cell
   * - Tile netlist, SPEF, SDC
     - ``build/conv_tile/views/``
   * - Tile GDS
     - ``build/conv_tile/final/conv_tile.gds`` (``make gds-tile``)
   * - Cluster GDS, netlist, SPEF, SDC
     - ``build/conv_cluster/final/`` (``make cluster-gds``)

The SRAMs are the kit's fakeram macros, which have a typical timing view
only; every figure that rests on them is an estimate.
