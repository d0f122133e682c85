Rukbat-CT convolution cluster
=============================

The Rukbat-CT cluster is one of sixteen convolution engines of an
automotive vision accelerator. It holds eight identical tiles and a thin top
level, in ASAP7 at 1.067 GHz. A tile computes ``LANES`` output windows at
once, one per lane, from activations in the zero-free brick format, so a
lane spends one cycle on each nonzero activation and skips the zeros. The
top broadcasts the load stream from the network-on-chip into the tiles,
merges their results into one output stream and closes the configuration
ring. What is seen at the ports and registers is in the interface document
(*Rukbat-CT cluster interface*); this document says how it is built.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - Contents
   * - ``conv_tile``
     - lanes, brick sequencer, crossbar, weight store, psum store, output
       stage, address generator, ring node with the tile registers, memory
       BIST, 12 SRAMs (``LANES`` = 8)
   * - ``conv_cluster``
     - eight hardened ``conv_tile``, load ingress, four spine load stages,
       four merge stages, result egress, the cluster's ring node and the
       reset synchronizers

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 52

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``core_clk``
     - 937 ps
     - 10 ns
     - shared with the memory controller: the LPDDR5X-8533 data rate
       divided by eight
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``core_clk``

In ``shift`` the constraints hold ``scan_en`` at 1. Setup uncertainty is
28 ps on ``core_clk`` and 300 ps on ``ring_clk`` and in ``shift``; hold
uncertainty is 8 ps. Derates are 5% early and late, and 10% on the SRAMs,
which have a typical view only.

Every flop has a synchronous reset or none, because the kit's scan flop has
no asynchronous reset. Register groups with an enable wider than 8 bits are
clock gated by the kit's ICG behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``.

Tile pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - R
     - activation bank read for one lane (the SRAM's output is valid in the
       next cycle)
   * - Q
     - the word enters the lane's two-word entry queue
   * - I
     - each lane issues one entry; the brick advances when every lane issues
       the ``last`` entry of the current item
   * - X
     - crossbar: two 16-to-1 byte selects per lane from the current brick
       register, by offset; the advance that travels with the entries copies
       the next brick into the current brick register here
   * - M
     - two 8 x 8 signed multiplies per lane, products registered
   * - A
     - two 24-bit accumulates per lane, a one-cycle loop

The brick advance is the tile's critical loop: each lane's I-stage state
feeds one AND over the lanes, and the result steers every lane in the next
cycle. The issue hold, which stops every lane at once while the psum store,
the output stage or the result queue is short of room, is computed a cycle
ahead from credits and adds only one term to that AND. The lane sequencers,
both brick registers and the crossbar therefore sit together at the tile's
reflex corner, and only the activation banks and the multiply-accumulate
units spread into the arms.

The advance decided at cycle *n* travels with the entries issued at *n* to
stage X, where it copies the next-brick register into the current-brick
register after those entries have made their selects. So the last entry of
a brick always selects from its own brick, even when every brick lasts one
cycle.

Lanes
~~~~~

A lane has a fetch side and an issue side. The fetch side reads its bank
word by word into the two-word entry queue whenever the queue has room. It
knows where its stream for the current group ends because it counts the
``last`` flags of the words that it reads against the number of unpadded
items that the lane has in the pass. The address generator computes that
count for every lane one group ahead. At the end of the group's stream the
fetch side jumps back to the group's first word for the next filter pair,
or, after the eighth pair, continues at the next word, which starts the
next group. So no pair or group boundary costs a cycle.

The issue side walks the pass's items with the rest of the tile. For an
item that is padded for the lane it issues one empty entry without touching
the queue. Otherwise it issues the queue's entries until one with ``last``
set, one per cycle, and then waits for the advance. After the group's last
entry it drops an unused upper half-word.

An empty entry, padded or loaded, issues in one cycle and makes no product.

Weight store and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~

Both weight banks are read at the address of the next item, which the
address generator gives one advance ahead, into the 256-bit next-brick
register. With one-cycle bricks the banks are read every cycle, so weights
are written only between passes, inside the weight windows of the
interface. The crossbar gives each lane the two weights at its entry's
offset: two 16-to-1 byte multiplexers per lane, four levels of 2-to-1
select.

Multiply-accumulate
~~~~~~~~~~~~~~~~~~~

Each lane has two 8 x 8 signed multipliers and two 24-bit accumulators.
The first product of a filter pair replaces the accumulator's value, later
ones add to it, and with the last product of the pair the sum goes to the
pair-done register. All lanes finish a pair on the same advance, so the
pair-done event carries ``LANES`` pairs of sums at once, with the group,
the pair and whether the pass is the first or the last.

Psum store and output stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair-done event takes one of three paths:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Pass
     - Path
   * - only pass (``P = 1``)
     - to the output stage
   * - first of several
     - written to the psum banks
   * - middle
     - read from the psum banks, added, written back
   * - last of several
     - read from the psum banks, added, to the output stage

Lane *l*'s two sums for group *g* of the strip and pair *q* are one word at
address ``(8g + q) * ceil(LANES/2) + floor(l/2)`` of psum bank ``l mod 2``.
The two single-port banks serve one lane each per cycle, so a pair-done
event takes ``ceil(LANES/2)`` cycles of each bank when it only writes or
only reads, and twice that when it does both.

The output stage applies ReLU, multiplies by the 16-bit scale, shifts right
with rounding to nearest and saturates to 127, for two lanes (four sums)
per cycle. It writes the two channels of each lane into a staging buffer of
16 bytes per lane. The buffer is double: once a group's eighth pair is in,
the stage swaps halves and moves one lane's brick per cycle into the result
queue, while the other half fills. The queue holds the raw bricks (16
values of 7 bits) and encodes the one at its head into a zero-free result
beat on its way to the port, which takes 112 bits an entry instead of
208.

Pair-done events enter a three-entry buffer of the psum store. An event
returns its credit when its first lane pair issues, and an event that finds
the buffer empty issues its first lane pair straight from its inputs. The
brick sequencer holds two credits, takes one when it issues the last item
of a pair, and while it has none holds the advance that would finish a
pair. Lanes keep issuing the entries of that last item meanwhile, so a
returned credit lets the advance go in the next cycle. The third entry covers the
five cycles from a credit's return to the event that it lets through, so
the rates below hold while that loop is at most ``2*ceil(LANES/2) - 1``
cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Cycles per pair without hold
     - Limited by
   * - ``P = 1``
     - ``ceil(LANES/2)``
     - output stage (two lanes a cycle)
   * - first or last of several passes
     - ``ceil(LANES/2)``
     - psum bank port
   * - middle pass
     - ``2 * ceil(LANES/2)``
     - psum read and write on one port

For ``LANES`` = 8 a pair needs at least 4 items (8 for middle passes) to run
without issue hold. The result port adds its own limit, in `Result path`_.

Address generator
~~~~~~~~~~~~~~~~~

The address generator is a set of nested counters in the interface's loop
order (*Programmable Address Generation Unit for Deep Neural Network
Accelerators*, section on nested loop address generation, describes the
same structure). It steps once per brick advance and gives, for the next
item: the weight address ``q*PASS_LEN + i``, the pad mask of the lanes, and
the tags of the pair-done event. Padding is decided per lane from
``iy = oy*S + ky*D - PT`` and ``ix = ox*S + kx*D - PL``; the products
``oy*S`` and ``ox*S`` and the tap offsets are kept as running sums, so no
multiplier is needed. A second walker, one group ahead, counts each lane's
unpadded items in the pass for the fetch sides.

Load path
~~~~~~~~~

The load port takes beats from its four-beat queue in order. An activation
beat is taken when every lane it names has an empty write buffer and a free
word, a weight beat when a weight window is open. Each taken beat returns
one credit pulse. Each lane's write buffer writes its word in the lane's
next cycle without a read. The buffer is seen empty at the clock edge, so a
lane takes at most one beat every two cycles, and fewer while its reads
take the bank port. A dense lane reads a word every other cycle, so it
still takes a beat every four cycles or better, which is twice what it
consumes. A word is freed when the eighth filter pair has
read past it, one word at a time.

Result path
~~~~~~~~~~~

The result queue holds 8 bricks. The tile sends a beat when it holds a
credit or one arrives in that cycle. The merge stage gives each tile input one beat of queue and so one
credit, and the credit comes back five cycles after the beat left the
tile, so one tile alone sends at most one beat every five cycles, and the
issue hold slows the tile when its results come faster. Eight tiles
together fill the output stream.

Ring node and registers
~~~~~~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk``. It passes packets through one register
stage, and takes the packet addressed to it. It reaches the tile registers,
which live in the core domain, by a toggle handshake: it holds the address,
write flag and data, and toggles a request flop; the core side sees the
toggle through two synchronizer flops, does the access, holds the read data
and status, and toggles an acknowledge flop, which the ring side sees
through two synchronizer flops before it sends the response. The held data
is stable whenever the other side looks at it.

The core half of this handshake is reset only by the ring reset, brought
into the core domain by a synchronizer inside the tile. It answers every
request, with status 1 and no write while the core domain is in reset. So
the outcome of an access is decided once, in the core domain, at the cycle
that the request arrives.

Memory BIST
~~~~~~~~~~~

The BIST controller runs March C- on all of the tile's SRAMs at once,
through multiplexers in the SRAM wrappers, with all-zero and all-one words.
It compares each read one cycle after its address and records a failure per
SRAM.

SRAM wrappers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 44

   * - Wrapper
     - Kit macro
     - Per tile
     - Use
   * - ``sram_256x32``
     - ``fakeram7_256x32``
     - ``LANES``
     - activation bank, two entries a word
   * - ``sram_256x128``
     - ``fakeram_256x128``
     - 2
     - weight bank, one filter's brick a word
   * - ``sram_256x64``
     - ``fakeram_256x64``
     - 2
     - psum bank, one lane's two sums a word

The fakerams are single-port and return read data one cycle after the
address, 218 ps after the clock. The kit's simulation model ORs a write into
the old word, which a March test would report as a fault, so simulation
uses the project's own behavioural models of the three macros.

Top level
---------

Load path
~~~~~~~~~

The load stream enters a two-beat skid buffer at the south edge, so
``ld_ready`` comes from a flop. The skid buffer feeds spine load stage 0.
Load stage *r* sits in the pocket of tile row *r* and serves tiles *r* (left
column) and ``7-r`` (right column). Each stage has a four-beat queue and an
output register with one copy for each destination: the left tile, the
right tile and the next stage up. A tile's copy leaves out the tile mask.
All three copies load together, so they always hold the same beat. The
stage sends the head beat to each of its two tiles and to the next stage
up, where the tile mask names any tile further up, once each destination
has a credit, and keeps a sent bit for each destination. A stalled tile
therefore holds only the beats addressed to it and those behind them.
Stage 3 has no stage above it and no up copy. The destinations of a beat
are decoded from its tile mask as it enters the queue and kept beside it,
so the tiles' copies need no mask. A queue of 260 bits or more reads
through a one-hot select held once for each eighth of the word; every
slice resets to entry 0 with the queue's pointers and all slices rotate
together when a beat is taken.

Result path
~~~~~~~~~~~

Merge stage *r* takes its two tiles (a one-beat queue each) and the merge
stage above (a four-beat queue). It grants in rounds. A round takes one
beat from each of the stage's two tiles that has one, then beats from the
queue above in order, until the head beat of that queue comes from a tile
already served in the round. Once the beats already queued in the merge
stages have left, each tile that has results gets an equal share under
back-pressure, and a tile's beats stay in order. With all eight tiles busy
this is the plan's grant in proportion to the tiles above. A sender counts a
credit pulse in the cycle it arrives, so each hop's credit loop is four
cycles and four credits carry a beat every cycle. Merge stage 0 feeds a
four-beat egress queue, which drives ``res_*``.

Credits
~~~~~~~

Every hop between the top and a tile and between spine stages uses credits
from register to register, since a registered ready in both directions
loses beats. A receiver grants its credits 16 cycles after its own reset
ends, one pulse per credit, and a sender leaves reset with none. The
cluster stretches each reset to at least 16 cycles, and the internal reset
reaches the spine stages and tiles through at most four further flops (one
per tile row), so every unit is in
reset at some common time, and every sender is out of reset before its
receiver grants credits. The order in which the resets arrive then does not
matter.

Resets
~~~~~~

Each reset pin goes through two flops of its own clock, for assertion and
release alike, and then through a counter that holds it for at least 16
cycles. The synchronized signal resets the logic behind each port and gates
``ld_ready``, ``res_valid`` and ``ring_out_valid`` in the same cycle, so no
port accepts a transfer while the logic behind it is in reset, and the
network-on-chip never sees an output change between clock edges.

Size
----

``LANES`` is 8. Trial synthesis gave 35,781 cells for the tile at 8 lanes
and 30,802 at 6, against the plan's estimate of 24,000. Each lane costs
about 2,500 cells; the rest, about 15,800, is mostly storage that this
specification requires (staging buffer, pair-done buffer, result and load
queues) and the address generator. Since no lane count from 6 to 10 comes
near the estimate, we keep the planned 8 lanes, and with them the full
throughput and twelve SRAMs per tile. The planned size of a tile is
therefore about 36,000 cells after synthesis and 39,000 placed, and that of
the top about 27,000 (*Trial synthesis and the lane count* in the run
records has the figures). The tile outline, notch and pocket sizes follow
from these counts in the floorplan documents.

Scan
----

The tile has four chains, three of ``core_clk`` flops and one of
``ring_clk`` flops, stitched by location after the first global placement.
No chain ends on a synchronizer's first stage. The cluster brings each
tile's three ``core_clk`` chains out to ports of their own, as chain
3\ *t*\ +\ *c* for chain *c* of tile *t*. The top's own ``core_clk`` flops
form chains 24 to 30, each within one region of the floorplan and of at
most 4,000 flops. Chain 31 threads the tiles' ``ring_clk`` chains in ring
order and then the top's ``ring_clk`` flops.
