Cluster port buffers and scan enable tree
=========================================

The electrical check of cluster-signoff-2 found 41 ports that meet logic
without a buffer and 6,133 pins over the slew limit at SS, the worst on the
merge queues' scan enables::

   port_buffers: 41 ports meet logic with no buffer or pad between: core_rst_n, ld_data[107], ld_data[108], ld_data[109], ld_data[115] and 36 more
   slew/func/SS: 6133 pins over; worst gen_row[0].u_merge.gen_above.u_above_queue.gen_entry[1].entry[252]$_DFF_P_/SE 1.861 ns (at most 0.32)

Cause
-----

The cluster flow put no buffer on its ports. Before repair at the placement
stage 571 of the 575 signal ports met logic directly (the scan outputs had
the buffer of the RTL's tie), and only the hold and slew buffers of later
repairs came between some of them and their logic, often far from the pin.

``scan_en`` reaches 14,276 pins: 14,216 scan flops, 52 clock gates and the
eight tiles. The layout tool's timer gives a net held by case analysis no
slew (it reported 0 ps on the tiles' ``scan_en`` pins), so the repairs never
saw the enable's slew and only buffered it for load and length. They built
a tree of 5,771 buffers in 37 levels with fanouts up to 493, and sign-off,
which does time the slew of a constant net, saw up to 1.86 ns.

Fix
---

Both are now built by script in the placement stage, after the first legal
placement and before repair. ``port_buffers.tcl`` puts a buffer on every
port but the clocks, by ``buffer_ports`` and, for ``scan_en``, which case
analysis holds, by ``insert_buffer``, packs each into the free place nearest
to its pin and locks it, and marks it and the wire to the pin dont_touch.
The scan outputs' buffers are marked once the chains are stitched into them
at the clock tree stage. ``scan_enable.tcl`` builds the enable's tree from
groups of nearby sinks, with a chain of trunk buffers up the spine, and
stops the stage if a slew or load is over its limit.

A first tree had one trunk buffer a pocket, which drove its branches and the
199 um to the next pocket: 230 ps of slew on placement estimates, and 274 ps
on the global routes. Each pocket now has a buffer at its foot and its head,
so a hop of 125 um carries only the next buffer, and a pocket buffer at the
centre of the branches drives them.

Both checks of the stage were seen to fail on a bad input. With a fanout of
4,000 a leaf, the tree check stopped the stage::

   scan enable: 11 levels, fanout at most 3469, worst slew 7317.4 ps at gen_row[0].u_merge.u_right_queue.gen_entry[0].entry[53]$_DFF_P_/SE (limit 320.0), least load slack -3873.3 fF at scan_en_leaf1/Y
   Error: scan enable: the tree misses a limit

and with ``buffer_ports`` left out, the port check stopped at the first
output without a buffer::

   Error: ports: ld_ready still meets logic without a buffer

Results
-------

Both runs start from the same floorplan, grid and trial placement, with the
tile views of the tile's last routed build; cluster-*-ports-0 is the flow
of 02d1602 and cluster-*-ports-1 that of a99afa4. The global route stage ran
with its bars lowered to -1000 ps, so that both were saved. Timing is on
placement estimates after the clock tree unless a row says otherwise, with
three threads.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ports-0
     - ports-1
   * - Ports without a buffer of their own
     - 546 of 575
     - 0
   * - Ports that meet logic, sign-off's rule, global routes
     - 207
     - 0
   * - Farthest port buffer from its pin
     -
     - 1.15 um
   * - Scan enable buffers, levels, largest fanout
     - 5,771, 37, 493
     - 499, 12, 32
   * - Scan enable worst slew at SS
     - 1,008.6 ps
     - 122.6 ps
   * - Same on the global routes, nets over the limit
     - 1,720.2 ps, 47
     - 151.4 ps, 0
   * - Scan enable insertion at SS, pin to sinks
     - 2.75 ns
     - 0.70 ns
   * - Functional setup at SS, hold at FF
     - 31.8 ps, -2.7 ps
     - 36.3 ps, 7.6 ps
   * - Shift setup at SS (the core reset's 937 ps bound), hold at FF
     - 250.7 ps, -2.7 ps
     - 222.1 ps, 7.6 ps
   * - Shift setup at SS between flops
     - 4,412.8 ps
     - 4,423.1 ps
   * - Global route: overflow of the first routes
     - 62,590 tracks
     - 32,821 tracks
   * - Global route: setup, total, hold
     - -368.2, -7,316.0, -0.2 ps
     - -84.0, -210.8, 11.5 ps
   * - Global route: cells, hold cells
     - 55,906, 6,958
     - 47,807, 5,116
   * - Wall time of placement, clock tree and global route
     - 32 s, 372 s, 387 s
     - 31 s, 261 s, 206 s

The hold misses of ports-0 at FF are load stream inputs (``ld_data[206]``
and others) into the ingress skid buffer, each behind a chain of six hold
buffers that starts at the pin. The core
reset's bound loses 29 ps to its new port buffer and keeps 222 ps. The
scripts themselves take half a second of the placement stage, and the
stages after it are faster for the 4,600 buffers that the repairs no longer
add.

Not run: detailed routing, extraction and sign-off's electrical check on
the new layout, so the routed slew of the tree and sign-off's count of ports
are still to be seen. The enable's 450 ps functional budget is not timed,
because the functional mode holds it at 0, and the tree's 0.70 ns would
not meet it.
