Cluster clock tree: notch flops against the tiles' port registers
=================================================================

The plan asks that the notch flops, the top's flops that drive or sample a
tile's ports, be clocked within 20 ps of the tile's port registers at SS and
FF, so that the boundary paths need few hold buffers. A port register's
clock is the tile pin's arrival plus the tile's own latency to it, which
the clock stage now measures on the tile's hand-off netlist and parasitics
with a 20 ps edge at the pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port registers
     - Mean latency behind the pin
     - Range
   * - SS
     - 417
     - 210.2 ps
     - 199.0 to 222.3 ps
   * - FF
     - 417
     - 134.8 ps
     - 127.0 to 144.1 ps

Offsets below are a notch flop's clock arrival less its tile's port
registers', over all notch flops of all eight tiles, with placement
estimates unless a row says otherwise.

Starting point
--------------

The first clock stage hung each tile pin on a net of the top's tree within
60 um and added delay buffers before it. It took the tile's latency as the
view's ``min_clock_tree_path`` (178 ps at SS), 32 ps short of the port
registers, and its 17 fF pins slowed the tree nets that they joined, which
pulled the pockets apart by up to 125 ps::

   cts: SS worst boundary offset 96.3 ps
   cts: FF worst boundary offset 101.1 ps

Attempt 1: taps on the tree, latency from the tile's netlist
------------------------------------------------------------

Each pin took the latest tree net that arrives at least 30 ps before its
notch flops less 210 ps, with a chain of buffers from the tap that also
repeats the wire. The top's tree reaches the upper pockets at about
300 ps, too late for their tiles, so the taps lay 183 to 454 um away and the
port registers of tiles 3 and 4 came 235 and 334 ps after the notch flops::

   cts: u_tile4 core_clk taps clknet_3_1_0_core_clk at 236.7 ps, 454 um away, for a target of 289.7 ps
   cts: u_tile4 clock pin at 603.4 ps after 0 delay buffers, for 289.7 ps

Attempt 2: a trunk up the spine with a tap in each pocket
---------------------------------------------------------

A trunk of ``BUFx12f`` buffers of its own ran up the spine's centre line
with a tap in every pocket, and the top's tree waited behind delay
buffers at its root until pocket 3's tiles could be met. Each chain from a
tap then grew by ``BUFx4`` buffers until the offset was least over both
corners. Before the repairs every tile was within 22 ps, but the lower
pockets needed up to 12 delay buffers to wait for the upper ones, whose
delay falls faster from SS to FF than the trunk's wire does, and the
legaliser moved the chain buffers after the repairs:

.. code-block:: text

   cts: u_tile7, 12 delay buffers, notch flops -22.0 to -17.5 ps at SS and +8.0 to +11.2 ps at FF
   cts: SS worst notch offset 55.8 ps
   cts: FF worst notch offset 26.1 ps

Attempt 3: a balanced trunk, trimmed chains
-------------------------------------------

The trunk became a balanced tree on the spine's centre line (up to the
middle of the four pockets, then to the middle of each pair, then to each
pocket's tap), so every pocket sees the same wire and buffers and every
chain is one to three buffers long. The top's tree waits behind eight
``BUFx8`` buffers at its root. Each chain is trimmed by adding or removing
a buffer and then by the size of the buffer at the pin (``BUFx2`` to
``BUFx12f``), which moves the offset in steps of a few picoseconds. The
trunk and the chains' buffers are legalised once and then locked, because
the script that packs the pockets moved them by up to 30 um and undid a
trim by 20 to 40 ps. Repairs keep every clock cell as it is, and a chain
whose tile drifts past 10 ps is trimmed again, before and after the
repairs.

The routed clock wires move the trunk and the tree apart again: on the
global routes the notch flops came up to 56 ps after the port registers,
and the tree's register latencies spread from 650 to 705 ps where the
placement estimates gave 577 to 584 ps. The chains are therefore trimmed
once more on the global routes, each change rerouted at once. That brings
five tiles within 20 ps; tiles 0, 5 and 7 keep notch flops 22 to 26 ps
after their port registers at FF, because the spread of their own notch
flops grew to 30 to 40 ps on the routes, more than one chain can follow.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst offset SS (ps)
     - Worst offset FF (ps)
     - Hold buffers on tile nets
     - Hold buffers in all
   * - Starting point (clock stage)
     - 96.3
     - 101.1
     - not counted
     - 6,960
   * - Attempt 1 (clock stage)
     - 333.7
     - 235.0
     - 2,156
     - 5,626
   * - Attempt 2 (clock stage)
     - 55.8
     - 26.1
     - 1,350
     - 4,262
   * - Attempt 3 (clock stage)
     - 8.3
     - 10.1
     - 1,638
     - 4,060
   * - Attempt 3, global routes before trimming
     - 56.2
     - 
     - 
     - 4,060
   * - Attempt 3, global routes after trimming
     - 23.3
     - 25.6
     - 
     - 4,990

In the clock stage the worst boundary hold slack at FF was +45.2 ps
(``u_tile4/res_credit``), and +21.9 ps on the ring side
(``u_tile0/ring_in_data[0]``). All 1,638 hold buffers on the tiles' nets
are on ``res_data``. A tile pin and its notch flops share only the clock
pin, since the trunk and the tree part there, so the 5% early and late
derates on both sides, about 40 ps at FF, fall on every boundary path, and
the result ports, whose registers sit at the early end of the tile's
spread, need that much more delay.

Open
----

Attempt 3 is kept. The plan's 20 ps holds in the clock stage for every
tile at both corners, and on the global routes for five of the eight. The
remaining cause is the top's tree, which the builder balances on estimates
that the routed wires do not bear out, so notch flops of one tile drift
apart. Flat timing across both levels, with the tiles' own parasitics, is
not run here.
