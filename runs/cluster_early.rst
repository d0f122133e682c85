Cluster constraints against the early sign-off
===============================================

The early sign-off (``signoff run signoff/conv_cluster.toml --early``) reads
the cluster's constraints on the placed cluster with the tile as a macro.
The first run, with a provisional macro entry for the tile, failed two
checks::

   FAIL  exceptions   fail paths 4 of 16 exceptions match no path in any mode:
         set_max_delay at constraints/conv_cluster.func.sdc:17, set_false_path at constraints/conv_cluster.func.sdc:19,
         set_max_delay at constraints/conv_cluster.shift.sdc:16, set_false_path at constraints/conv_cluster.shift.sdc:18
   FAIL  sdc          derate/func: u_tile0, u_tile1, u_tile2 and 5 more: derated 5%, with a typical view only
                      driver/func: core_clk, ring_clk: driven by BUFx8_ASAP7_75t_L, and no [[timing.port]] gives its driver
                      load/func: ld_ready, res_data[0], res_data[100] and 268 more: no [[timing.port]] gives load_ff
                      input_delay/shift: ld_addr[0], ld_addr[1], ld_addr[2] and 294 more: no [[timing.port]] gives input_ns

Cause
-----

The constraints bounded both directions between ``core_clk`` and
``ring_clk``. At the cluster level the ring handshakes cross inside the
tiles, which the tile's views hide, and the only path between the clocks
is each tile's ring reset: a ``ring_clk`` flop of the top
(``tile_ring_reset_n``) into the tile's own synchronizer of that reset in
the core domain. No path runs from ``core_clk`` to ``ring_clk``, so those
two exceptions in each mode matched nothing.

The tile had no views by corner in the configuration, so sign-off took it
for a macro with a typical view only and asked for 10% derates. The ports
had no drivers and loads in the configuration, and the shift mode had no
port budgets at all.

Fix
---

The ``core_clk`` to ``ring_clk`` bound and its hold exception are gone
from both modes, with the reason for the remaining direction written above
it. The configuration names the tile as a hardened macro with its LEF, GDS
and Liberty at SS, TT and FF from the routed tile, gives every port its
driver and load (the chip's ``BUFx8`` on the clocks, ``BUFx4`` elsewhere,
10 fF on outputs), the scan ports' functional budgets, a budget of
4.85 ns for every port in shift, the reset crossings, the scan chains as
inserted in the layout and the bump feed points of the grid.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - exceptions
     - 4 of 16 match no path
     - 3 of 3 items pass, 12 exceptions
   * - sdc
     - derate, input_delay, driver and load fail in both modes
     - 21 of 21 items pass
   * - constrained
     - pass
     - 19 of 19 items pass

The run on the placed cluster (``build/conv_cluster/place.def``) ends in
``SIGNOFF PARTIAL`` with lock, placement, exceptions, constrained and sdc
passing. The resets are timed by their ``set_max_delay`` alone, with no
port budget, as the early run notes. Crossings are not judged early.
