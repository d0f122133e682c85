Rukbat-CT cluster interface
===========================

This document gives what a user of the cluster sees at its ports and in
its registers. A testbench can be written from it alone. Cycle counts are
``core_clk`` cycles unless a row says otherwise. Bit fields are written
``[msb:lsb]``. The tile, ``conv_tile``, has its own port list at the end,
because chip integration only meets it inside the cluster.

Cluster ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.067 GHz (937 ps).
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low. See `Resets`_.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low.
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1, 1
     - Load stream handshake. A beat transfers on a rising ``core_clk``
       edge where both are high.
   * - ``ld_kind``
     - in
     - 2
     - 0 activation, 1 weight. Kinds 2 and 3 are accepted and dropped by
       every addressed tile.
   * - ``ld_tile_mask``
     - in
     - 8
     - Tiles that take the beat; bit *t* is tile *t*. A beat with an
       all-zero mask is accepted and dropped.
   * - ``ld_addr``
     - in
     - 8
     - Weight word address. For activations only bit 0 is used: it selects
       lanes 0 to 7 (0) or lanes 8 and up (1).
   * - ``ld_lane_mask``
     - in
     - 8
     - Activations: bit *i* writes the word for lane ``8*ld_addr[0] + i``.
       Ignored for weights.
   * - ``ld_data``
     - in
     - 256
     - Activations: word *i* at ``[32i+31:32i]``. Weights: bank 0's word at
       ``[127:0]``, bank 1's at ``[255:128]``.
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - Result stream handshake, as for the load stream.
   * - ``res_data``
     - out
     - 256
     - One output brick of one window, see `Result stream`_.
   * - ``res_last``
     - out
     - 1
     - Set on the last beat of a window group (the beat of lane
       ``LANES-1``).
   * - ``res_tile``
     - out
     - 3
     - Tile that produced the beat.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - Configuration ring input, one byte per ``ring_clk`` cycle.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - Configuration ring output.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32, 32
     - Scan chains. Chain 3\ *t*\ +\ *c* is ``core_clk`` chain *c* of
       tile *t*, chains 24 to 30 hold the top's ``core_clk`` flops and
       chain 31 all ``ring_clk`` flops. Until the top's chains are
       stitched, ``scan_out[31:24]`` is 0.

``LANES`` is the number of lanes in a tile (default 8, legal 6 to 10).
Lanes at or above ``LANES`` are ignored wherever a mask or address names
them.

Data formats
------------

An *entry* is 16 bits and describes one element of a brick of 16 channels,
in the zero-free neuron array format of *Deep Learning Hardware
Acceleration* (section "Inside Each Neuron Container"):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - ``[7:0]``
     - ``value``, signed INT8 (results are 1 to 127)
   * - ``[11:8]``
     - ``offset``, the channel within the brick, 0 to 15
   * - ``[12]``
     - ``last``, set on the final entry of the brick
   * - ``[13]``
     - ``empty``, set on the single entry of a brick with no nonzero
   * - ``[15:14]``
     - zero

A brick with *n* nonzeros is *n* entries in increasing offset order, the
last with ``last`` set. A brick with no nonzero is one entry with ``empty``
and ``last`` set and all other bits zero. Value zero never appears in an
entry that has ``empty`` clear.

An activation word is 32 bits and holds two entries, the lower one first
(``[15:0]``). A weight word is 128 bits: the 16 INT8 weights of one filter
for one brick, channel *c* at ``[8c+7:8c]``.

Convolution
-----------

A tile computes one layer job: the 16 output channels of one output brick
for a band of output rows. For output window (``ox``, ``oy``) and output
channel *k*:

``sum[k] = sum over ky, kx < K and input brick b of sum over c < 16 of
w[k][ky][kx][16b+c] * a[iy][ix][16b+c]``

with ``iy = oy*S + ky*D - PT`` and ``ix = ox*S + kx*D - PL``, where *K* is
the kernel size, *S* the stride, *D* the dilation and *PT* and *PL* the top
and left padding. A tap whose ``iy`` or ``ix`` lies outside the input
(``iy < 0``, ``iy >= IH``, ``ix < 0`` or ``ix >= IW``) is *padded* and adds
nothing. Padding on the bottom and right follows from the input size and
the output width, so only the top and left amounts are configured. Sums are
24-bit two's complement and wrap on overflow.

The result is ``r[k] = min(127, (max(0, sum[k]) * SCALE + R) >> SHIFT)``,
where ``R`` is ``2^(SHIFT-1)`` when ``SHIFT > 0`` and 0 otherwise, the
product is formed without loss, and *SCALE* (16 bits, unsigned) and
*SHIFT* (0 to 31) come from the ``QUANT`` register.

Work order
----------

The tile's address generator runs these loops, outermost first:

1. output row ``oy`` from ``ROW_FIRST`` to ``ROW_FIRST + ROWS - 1``;
2. strip: ``STRIP`` window groups at a time (the last strip of a row may
   be shorter);
3. pass ``p``;
4. window group ``g`` of the strip; lane *l* of group *g* holds window
   ``ox = LANES*g + l``, and a lane with ``ox >= OW`` is *off* (all its
   taps are padded);
5. filter pair ``q`` from 0 to 7, output channels ``2q`` and ``2q+1``;
6. the pass's items, in the order kernel row ``ky``, kernel column ``kx``,
   input brick ``b`` (innermost).

The items of the whole kernel are ``T = K*K*BRICKS`` pairs (tap, brick).
A pass takes the next ``PASS_LEN`` of them (1 to 32), the last pass the
rest, so there are ``P = ceil(T / PASS_LEN)`` passes and a pass may split a
kernel row. With ``P > 1`` the strip length is at most
``floor(256 / (8 * ceil(LANES/2)))`` groups (8 for ``LANES`` = 8, 6 for 9
and 10), because the partial sums of a strip must fit the two psum banks.

The host sends one layer job as follows:

1. write the layer registers, then write ``CTRL.START``;
2. for each output row, strip and pass: first the pass's weights, when
   `Weight loading`_ asks for them, then for each window group of the strip
   the activation stream of each lane (`Activation loading`_).

Results leave in loop order: for each row, strip and window group, once
its last pass is done, ``LANES`` beats for lanes 0 to ``LANES-1``.

Weight loading
--------------

Filter pair *q*'s weights for item *i* of a pass (counted from 0 within
the pass) belong at word ``q*PASS_LEN + i`` of both banks: bank 0 holds
channel ``2q``, bank 1 channel ``2q+1``. A weight beat writes ``ld_addr``
in both banks.

The tile takes weight beats only inside a *weight window*, and holds any
other weight beat at the head of its load queue (the beats behind it wait
too). A window opens when a job starts and, when ``P > 1``, again when each
pass of each strip, except the job's last, has finished reading the
weights it needs. Each window closes after ``8 * n`` weight beats, where
*n* is the number of items of
the coming pass. When ``P = 1`` the weights are loaded once per job and
serve every row and strip. A pass starts only when its window has closed.

So a slower tile can never lose weights that it still reads, and the host
may broadcast a pass's weights to tiles that are at different points: each
tile takes them when it is ready.

Activation loading
------------------

Each lane has a 256-word circular activation bank. An activation beat
carries no bank address: each lane appends its word at its own write
pointer. Lane *l*'s stream for one window group and pass is the entries of
every item of the pass that is not padded for that lane, in item order,
packed two to a word without gaps. The stream starts on a word boundary: if
it has an odd number of entries, the upper half of its final word is unused
and must be zero. A lane with every item padded (or off) gets no words.
The dense worst case, 32 items of 16 entries, is exactly 256 words.

A beat is taken from the load queue when every lane that its mask names
has an empty one-word write buffer and at least one free word in its bank.
Each lane's word is then written in the lane's own next free bank cycle;
a lane's reads have priority over its write. A lane takes at most one beat
every two cycles. A word is freed when the
lane's eighth filter pair has read past it. The 9-bit free count tells
a full bank (0 free) from an empty one (256 free).

The host may send the activations of later groups as early as it likes;
they wait in the banks or, when a bank is full, in the load path. A job
start leaves the activation banks as they are, so activation beats may
arrive before START.

Result stream
-------------

A result beat holds the output brick of one window: its zero-free entries
packed from ``res_data[15:0]`` upwards, the last with ``last`` set, and the
rest of the beat zero. An all-zero brick is one entry with ``empty`` and
``last`` set. Off lanes give such an empty brick too. A tile's beats leave
in its loop order. Beats of different tiles interleave; the merge gives
each tile that has results an equal share of the stream once the beats
already queued in the merge stages have left, when ``res_ready`` is held
back, and keeps each tile's beats in order.

Configuration ring
------------------

The ring carries packets of six bytes on consecutive ``ring_clk`` cycles
with ``ring_in_valid`` high:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Content
   * - 0
     - header: ``[7]`` done, ``[6]`` write, ``[5:4]`` status,
       ``[3:0]`` hop count
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

A request has done clear and status 0. The ring passes through the
cluster's own node (hop 0), then tiles 0, 1, 2, 3 (hops 1 to 4, the left
column upwards) and tiles 4, 5, 6, 7 (hops 5 to 8, the right column
downwards), and leaves at ``ring_out_*``. The cluster node delays a packet
by one ``ring_clk`` cycle and each tile by three. A node passes on a packet that has done set, and a
request whose hop count is not zero with the count decreased by one. It
takes a request whose hop count is zero, carries it out, and sends a
response in its place: done set, write as requested, the status below,
hop count 0, the address, and the register's value (a read) or the written
data (a write).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - the tile's core logic was in reset; nothing was written
   * - 2
     - no such register, or a write to a read-only register; nothing was
       written
   * - 3
     - refused because the tile is busy (`Conflicts`_); nothing was
       written

A read answered with status 1 or 2 carries zero data. A request with a
hop count above 8 comes back with done clear and its hop count less 9. A
tile's node answers within 24 ``ring_clk`` cycles of the request's last
byte (seven in the present design); the cluster node's answer starts two
``ring_clk`` cycles after the request's last byte.
The host keeps at most one packet on the ring and waits for it to come back
before sending the next. Packets that overlap in a node can be lost or
merged, and the ring does not detect it.

Registers of the cluster node
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Addr
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - R
     - ``0x52430000 + 16*LANES + 8`` (8 tiles)
   * - 0x01
     - ``SCRATCH``
     - RW
     - 32 bits, for testing the ring. Reset to 0 by the ring reset and
       kept through a core reset

Registers of a tile
-------------------

All are 32 bits. Bits not listed read 0 and are not written. Every tile
register lives in the core domain and is reset by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 72

   * - Addr
     - Name
     - Access
     - Fields (reset value 0 unless given)
   * - 0x00
     - ``CTRL``
     - W
     - ``[0]`` START: start a job. ``[1]`` BIST: start memory BIST. Reads 0.
   * - 0x01
     - ``STATUS``
     - R
     - ``[0]`` job busy (from the accepted START until the job's last
       result beat has left the tile), ``[1]`` BIST running, ``[2]`` BIST
       done (cleared when BIST starts and by the core reset), ``[3]``
       BIST found a fault (meaningful once bit 2 is set), ``[4]`` load
       queue empty
   * - 0x02
     - ``BIST_FAIL``
     - R
     - one bit per SRAM, set when BIST found a fault in it: bit *l* is
       lane *l*'s activation bank, then weight banks 0 and 1
       (``LANES``, ``LANES+1``) and psum banks 0 and 1 (``LANES+2``,
       ``LANES+3``). Cleared when BIST starts.
   * - 0x03
     - ``RESULTS``
     - R
     - ``[15:0]`` result beats sent since the last job start (wraps)
   * - 0x04
     - ``KERNEL``
     - RW
     - ``[2:0]`` K (1 to 7, reset 1), ``[5:4]`` S-1, ``[9:8]`` D-1,
       ``[13:12]`` PT, ``[17:16]`` PL
   * - 0x05
     - ``IN_SIZE``
     - RW
     - ``[9:0]`` IW, ``[25:16]`` IH (1 to 1023)
   * - 0x06
     - ``OUT_SIZE``
     - RW
     - ``[9:0]`` OW, the output width; ``[25:16]`` ``ROW_FIRST``
   * - 0x07
     - ``LOOPS``
     - RW
     - ``[9:0]`` ``ROWS`` (1 to 1023), ``[19:16]`` ``STRIP`` (1 to 8),
       ``[31:24]`` ``GROUPS``, window groups per row, equal to
       ``ceil(OW / LANES)``
   * - 0x08
     - ``PASS``
     - RW
     - ``[5:0]`` ``BRICKS``, input bricks (1 to 32); ``[21:16]``
       ``PASS_LEN`` (1 to 32)
   * - 0x09
     - ``QUANT``
     - RW
     - ``[15:0]`` SCALE, ``[20:16]`` SHIFT
   * - 0x0A
     - ``ID``
     - R
     - ``0x54490000 + LANES``

Fields outside their stated ranges give undefined results but never stop
the ring or the load and result streams.

Memory BIST
-----------

Writing ``CTRL.BIST`` runs a March C- test on all of the tile's SRAMs at
once: ascending write 0; ascending read 0 and write 1; ascending read 1 and
write 0; descending read 0 and write 1; descending read 1 and write 0;
ascending read 0, with all-zero and all-one words. It is busy for 2,561
cycles. ``STATUS`` shows it running, then done, and ``BIST_FAIL`` names the
failing SRAMs. BIST leaves every SRAM holding zeros and resets the
activation banks' pointers, so a job must not rely on data loaded before
it.

Conflicts
---------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - A lane's bank read and a load write
     - The read goes first. The write waits in the lane's write buffer and
       is done in the lane's next cycle without a read.
   * - A weight beat and the banks' brick reads
     - The beat waits until the pass has read its last weights
       (`Weight loading`_).
   * - Results held back by ``res_ready``, and issue
     - Issue holds on every lane of the tile at once while the psum store,
       output stage or result queue lacks room. No result is lost or
       reordered.
   * - ``CTRL.START`` during a job or BIST, or START and BIST written
       together
     - Refused with status 3.
   * - ``CTRL.BIST`` during a job, while BIST runs, or with beats in the
       tile's load queue
     - Refused with status 3. While BIST runs the tile takes no load
       beats and returns no load credits.
   * - Write to ``KERNEL`` to ``QUANT`` during a job
     - Refused with status 3.
   * - A ring request and a core reset
     - Decided in the core domain at the cycle that the request arrives
       there: in reset, status 1 and nothing written; otherwise done.
   * - Two ring packets in one node
     - Not allowed; see `Configuration ring`_.

Resets
------

Both resets are active low and may be asserted at any time. Each is
synchronized at the cluster, assertion and release alike, by two flops of
its own clock, and the cluster's *internal* reset of that domain is this
synchronized signal held for at least 16 cycles. A domain is *in reset*
from the first edge at which its synchronized reset is low until the edge
at which it rises again. A pulse shorter than one cycle of its clock may
be missed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - What is seen
   * - ``core_rst_n`` low
     - ``ld_ready`` and ``res_valid`` fall in the same cycle that the core
       domain enters reset, three or four edges after the pin. Until then
       beats still transfer normally. ``res_valid`` stays low until results
       flow again; ``ld_ready`` stays low until the first spine stage has
       granted its credits, about 22 cycles after the pin rises. Beats in
       flight, queued loads, bank contents,
       results not yet sent and the layer registers are lost; the ring
       keeps running and answers requests to tile registers with status 1.
   * - ``ring_rst_n`` low
     - ``ring_out_valid`` falls in the cycle that the ring domain enters
       reset and stays low until the reset ends. A request in progress is
       lost. The core keeps its registers and any running job.
   * - End of core reset
     - The first load beat can transfer in the first cycle that
       ``ld_ready`` is high. Every tile starts idle with empty banks and
       grants its load credits once its own reset has been over for 16
       cycles, so the first beats wait in the spine until then.
   * - End of ring reset
     - The cluster node takes bytes from the fourth ``ring_clk`` edge after
       ``ring_rst_n`` rises (two synchronizer flops and the reset flop), or
       from the nineteenth edge after the first edge that samples
       ``ring_rst_n`` low, if that is later. A packet whose first byte is
       taken at that edge is answered normally; a byte offered earlier is
       dropped. The reset reaches each tile one ``ring_clk`` cycle after
       the node before it, so a packet never overtakes it.

No port accepts a transfer while the logic behind it is in reset.

Tile ports
----------

The tile is placed eight times inside the cluster. Every port is
registered inside the tile. Loads and results use credits: the receiver
has a four-beat queue (one beat for results, see the specification) and
sends a one-cycle credit pulse for each beat it takes out; the sender
starts with no credits after its reset.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - Clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - Resets, synchronous to their clocks, held low for at least 16
       cycles of their clock
   * - ``ld_valid``, ``ld_kind``, ``ld_addr``, ``ld_lane_mask``,
       ``ld_data``
     - in
     - 1, 2, 8, 8, 256
     - Load beat, as at the cluster
   * - ``ld_credit``
     - out
     - 1
     - Load credit pulse
   * - ``res_valid``, ``res_data``, ``res_last``
     - out
     - 1, 256, 1
     - Result beat
   * - ``res_credit``
     - in
     - 1
     - Result credit pulse
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - Ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - Ring output
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan
