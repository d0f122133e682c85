Notch flops against the tile port registers on the cluster base
================================================================

Review R11 bounds the skew between the top's notch flops and each tile's
port registers to 20 ps at SS and FF. Release 1.0 met it with 18.7 and
19.9 ps. The cluster base, laid out again from release 1.0's netlist for
the IR fix (``runs/ir_slow_corner.rst``), missed it with 37.8 ps at SS
(``u_tile6``) and 23.3 ps at FF (``u_tile0``) in flat timing (targets-11),
although every path still met setup and hold.

What the base showed
--------------------

We read the clock paths of the base in flat timing and in a session on its
routed database with the extracted wires.

- **The east chains lost their buffer at the pin.** Each tile pin hangs on
  a chain of buffers from a tap of the trunk. On the east column the
  chain's first buffer stands in the spine, 40 um from the pin, and the
  others beside the pin. The route stage took the buffer at the pin off
  every chain whose port registers came over 10 ps late. On tiles 5 and 6
  that left a BUFx4 driving 40 um of wire into the pin, with a 71 ps edge
  at SS (51 ps at FF).
- **The flow did not see the edge.** The chains were trimmed against the
  tile's latency to its port registers taken at a 20 ps edge (194.5 ps at
  SS). At a 70 ps edge it is 203.5 ps. So one trim moved ``u_tile6`` from
  -19.3..+1.6 ps to +21.3..+42.2 ps at SS.
- **Pocket 1's notch flops were late at SS only.** They came 11 ps after
  the other pockets' at SS and level with them at FF. Their tree had three
  BUFx4 levels and a gated leaf of 29 flops behind a BUFx8. From SS to FF
  their arrival fell by 237 ps against 216 ps in pocket 3. The notch flops
  of ``u_tile6`` spread over 21 ps at SS. With that spread, no delay at the
  pin meets both corners: it needed at least 18.8 ps more at SS and at
  most 7.4 ps more at FF.

Fixes
-----

1. ``flow/conv_cluster/tile_latency.tcl`` takes the latency at edges of
   10 to 100 ps. The chains read it at the slew at each tile pin
   (``port_arrival`` in ``clock_chains.tcl``). On the base, the port
   registers' mean arrival from this model matched flat timing within
   1.3 ps at both corners for all eight tiles.
2. The route stage tunes each chain on the extracted wires. It tries the
   sizes (BUFx2 to BUFx12f) and thresholds (LVT, RVT) of the chain's last
   two buffers and keeps the pair with the least skew between the notch
   flops and the port registers over both corners, with the port
   registers' own spread about their mean. RVT slows a buffer more at SS
   than at FF, which suits a pocket that leads at one corner and lags at
   the other. The second buffer never grows, since on the east column it
   stands in the spine and a wider one there left the router no access.
   Only if the best sizes leave over 20 ps with the port registers late
   does the chain lose a buffer, the one nearest its tap, so a buffer
   stays at the pin. The touched nets are routed anew, up to three times.
3. The clock tree is built of BUFx8 and BUFx12f alone.
4. The clock, global-route and route stages estimate wires from the kit's
   extraction rules (``tools/README.rst``).

Trials
------

Each trial started from the base's placement with release 1.0's tile
views. Skews are the widest pair in flat timing (``make
target-flat-timing``) unless the stage's own estimate is named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A
     - fixes 1 and 2 (first form: a late chain lost a buffer before any
       sizing, and the cell left behind was moved)
     - after routing the port registers came up to 63 ps late; the moved
       cell in the spine shorted on M1 and extraction refused the layout
   * - B
     - fix 3 alone, layer-value estimates
     - notch flops within 9.6 ps of the port registers at the clock tree,
       but 47 to 95 ps late on the first global route. The chains grew to
       5 to 7 buffers, and the routed port registers came 70 to 110 ps
       late. Three passes of buffer removal left 44.6 ps
   * - C
     - fixes 1, 2 and 4 with the old tree
     - stopped at the global-route bar: setup -56.8 ps against -47 ps
   * - D
     - fixes 1 to 4
     - clock tree 13.9 ps; first global route 19.9 ps; global route setup
       +20.9 ps, hold +9.1 ps. With sizes in LVT only: 22.2 ps at SS
       when a late chain lost a buffer before sizing, 19.7 ps with sizing
       first. With RVT as well: **15.9 ps at SS and 15.6 ps at FF**;
       setup +31.4 ps and hold +8.6 ps on the extracted routes; flat setup
       +17.1 ps and hold +8.3 ps

In D, the first tuning pass with a wider second buffer left 13 router
markers at the spine buffers of tiles 6 and 7, and extraction refused the
layout. That is why the second buffer does not grow.
