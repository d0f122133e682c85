Target checks: first runs
=========================

The targets of the specification that the sign-off command does not
measure now have checks of their own, run by ``make targets``. Each
prints its figure and PASS or FAIL against the specification's number, and
``make targets-bad`` runs each on a bad input that it must fail
(``tests/cases/targets_bad``). The checks read what the layout rules leave
in the build and never rebuild it. The tile was routed, and the top had its
clock tree but no routes, so the top's own parasitics are estimated from
its placement and its SLVT share is counted on the clock-tree database.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Check (target)
     - Input
     - Figure
     - Verdict
   * - Tile utilization over the L (``target-utilization``)
     - placed and routed tile
     - 53.4% placed, 54.6% routed
     - pass (52% within the tile floorplan's 2 points, placed figure)
   * - Channels between tiles (``target-channels``)
     - placed cluster DEF, tile abstract
     - plain channels 4.320 um, spine 11.784 um
     - pass (12 um)
   * - SLVT share (``target-slvt``)
     - routed tile netlist, cluster clock-tree DEF
     - tile 13.9% of 40,480 cells, top 2.5% of 44,858
     - pass (32%)
   * - Flat timing, both modes (``target-flat-timing``)
     - both netlists, tile SPEF under each instance, estimated top parasitics
     - worst setup -7.5 ps at SS, hold -4.1 ps at FF
     - fail (passed before the tile was routed again)
   * - Skew, notch flops to port registers (same target)
     - as above
     - 48.7 ps at SS, 20.9 ps at FF
     - fail (20 ps)
   * - IR drop of both levels at 1.25 times the virus power (``target-ir-sum``)
     - both levels' ``report.json``
     - no figure at either level
     - fail

Utilization counts cells, taps and SRAMs over the die less the notch, with
fill and decap left out::

   utilization: placed 42987 instances, 6875 um2 of cells and taps, 7022 um2 of macros, over an L of 26032 um2 (die 156.006 x 177.120 um less a 40.000 x 40.000 um notch)
   utilization: PASS placed 53.4% against 52% within 2 points, the tile floorplan's tolerance
   utilization: routed 54.6% over the L

The spine measures 11.784 um between the tiles' boxes in the placed DEF,
where the cluster floorplan gives 11.988 um.

Flat timing
-----------

The flat session links the top's netlist with the tile netlist in all eight
instances, reads the top's SPEF and the tile's SPEF under each instance, and
times the cluster's own constraints at SS and FF. Two things differ from
the top level alone. The tile's exception for its handshakes from
``core_clk`` into ``ring_clk`` is added, since the tile's views hide those
paths from the cluster's constraints, and the port budgets count from the
mean arrival of the top's own registers, as at the top level, and not from
that of every register of both levels. Skew is taken on every flop-to-flop
path between a notch flop and a tile register that passes only buffers and
inverters inside the tile, with each clock arrival midway between early and
late, so that the derate counts in the slack but not in the skew. A session
takes about 40 s on four threads.

Three runs were made as the two levels moved. The first took the tile
routed earlier (41,515 cells) with the top's clock tree built against that
tile's views, and both modes passed. The tile was then routed again
(40,480 cells), with a tree that reaches its port registers about 25 ps
sooner at SS and 20 ps sooner at FF. The second run, with the same top,
failed, since the top's clock chains were trimmed to the earlier tile's
port register latency (210 ps at SS, 135 ps at FF) and the new tile's
registers now led the notch flops::

   flat: FAIL notch_skew_ff: notch flops and port registers up to 27.4 ps apart at FF, against 20 ps
   gen_row[0].u_merge.u_right_queue.gen_entry[0].entry[210]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  403.41  380.21  -23.20 (VIOLATED)

The third run took the top's clock tree built again from the new views
(latency 189.4 ps at SS, 118.7 ps at FF). It still failed, now with tiles
0, 1 and 3 clocked late::

   flat: widest core_clk tile_to_notch at SS: -48.7 ps from u_tile3/ld_credit$_SDFF_PP0_/CLK to gen_row[3].u_load.gen_dest[0].gen_link.pending_q$_SDFF_PP0_/CLK
   flat: FAIL notch_skew_ss: notch flops and port registers up to 48.7 ps apart at SS, against 20 ps
   flat: FAIL notch_skew_ff: notch flops and port registers up to 20.9 ps apart at FF, against 20 ps

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (func)
     - 1: tile first routed
     - 2: tile routed again
     - 3: top's tree rebuilt
   * - Worst setup at SS
     - +11.1 ps
     - -7.6 ps (TNS -20.6)
     - -7.5 ps
   * - Worst hold at SS, FF
     - +27.0, +3.3 ps
     - -3.9, -23.2 ps
     - +22.8, -4.1 ps
   * - Boundary endpoints failing hold at FF
     - 0
     - 1,084
     - 101
   * - Notch flops to port registers at SS, FF
     - 14.5, 12.9 ps
     - 42.8, 27.4 ps
     - 48.7, 20.9 ps
   * - Tile clock pins at SS
     - 342 to 358 ps
     - 336 to 354 ps
     - 349 to 389 ps
   * - Tile insertion to port registers at SS (FF)
     - 219 to 237 ps (141 to 154)
     - 194 to 208 ps (121 to 130)
     - 191 to 212 ps (120 to 131)
   * - Hold buffers on boundary paths, top and tiles
     - 36 and 8,064
     - 35 and 6,680
     - 165 and 6,680

The shift mode gave the same hold and skew figures as func in every run,
and a worst setup of +293 to +311 ps at SS.

The third run shows why the top's tree misses even when it is built from
the right views. The tile netlist and its parasitics are the same in all
eight instances, yet the tile's own insertion to its port registers
differs by 21 ps at SS, with the cell that drives its clock pin:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Driver of the tile's clock pin
     - Tiles
     - Insertion at SS (FF)
   * - ``BUFx12f``
     - 2
     - 190.7 ps (119.5)
   * - ``BUFx4``
     - 5, 6
     - 205.9 ps (129.3)
   * - ``BUFx2``
     - 0, 1, 3, 4, 7
     - 211.8 ps (131.4)

The cluster's latency step times the tile with a 20 ps edge at its clock
pin, which only the ``BUFx12f`` gives, so the chains that end in a
``BUFx2`` put their tile up to 22 ps later than the step expects at SS.
Either the chains end in a strong buffer at every pin, or the step takes
the edge that the chain's last buffer gives. The cluster's own report of
its tree agrees in direction, with notch flops 30 to 36 ps before the port
registers of tiles 0, 1 and 3 at SS, and the flat run, which times the
tile's tree behind the real edge, adds the rest.

In the third run, setup at SS misses by 7.5 ps inside tile 5, at the
accumulate's pair register, where the tile alone keeps +18.4 ps, and by
7.0 ps at the row 0 merge stage's output register. Hold at FF misses by
4.1 ps on results from ``u_tile4`` into the row 3 merge queue. Most of the boundary paths' hold buffers are the tile's
own, about 1,000 a tile before it was routed again and 830 after, on the
paths between its port registers and its pins, from its port budgets.

IR drop
-------

Neither level's sign-off report has the ir figure yet, so the sum fails as
it must::

   ir sum: FAIL conv_tile: no ir_drop_pct in build/signoff/conv_tile/report.json
   ir sum: FAIL conv_cluster: no report build/signoff/conv_cluster/report.json

A run of the command's power and ir checks alone on the routed tile
(``signoff run signoff/conv_tile.toml --only power,ir``) computed no drop,
because the workload did not finish on the final netlist with the ring
clock at 10 ns::

   ERROR power        0 of 1 items passed, 766 s
           error run: the workload test=workload +ring_ns=10 fails on the final netlist: BENCH FAIL, after: ERROR at 12000.000 ns, core cycle 12807: watchdog: test workload still running after 12000 ns

The tile's and the cluster's drops, and so the sum, wait for a workload
that ends within the bench's watchdog on the netlist and for the routed
cluster.

Bad cases
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Planted fault and result
   * - ``target-utilization-bad``
     - placed tile 20 um taller: 47.8%, fails
   * - ``target-channels-bad``
     - right column 1 um east, top left tile 8 um north: exactly the four
       spine channels and the channel below ``u_tile3`` fail
   * - ``target-slvt-bad``
     - every RVT cell of the tile made SLVT: 63.8%, fails
   * - ``target-flat-timing-bad``
     - four more buffers before ``u_tile3``'s clock pin: fails the skew at
       FF and names ``u_tile3``
   * - ``target-ir-sum-bad``
     - the cluster at 1.7% with the tile at 0.8% (3.125% at 1.25 times),
       and a missing report: both fail

Not checked
-----------

The top's parasitics are estimates from placement, and its SLVT share is
that of the clock-tree database; both are to be taken again on the routed
top. The skew is judged on ``core_clk`` only. The ``ring_clk`` boundary
paths are printed (up to 180 ps between ring registers of two tiles at SS),
and their hold is judged with the rest. The IR sum reads a per-rail figure
where the report gives one, and otherwise takes the worst rail's
``ir_drop_pct`` for both rails.
