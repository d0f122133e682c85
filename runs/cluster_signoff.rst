Cluster sign-off on the unfinished routing
==========================================

``signoff run signoff/conv_cluster.toml -j 6 --record --only`` every check
but drc ran on the layout of cluster-route-3 (ea56015: 96,151 router
markers, no parasitics of the flow's own) and ended::

   SIGNOFF FAIL conv_cluster (not signed off): 18 passed; failed: power, ir, parasitics, slack, record; open: placement, macros, routing, lvs, electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Passed: lock, size, structure, design, crossings, equiv, grid, coverage,
rtl, bench, corners, gatesim, exceptions, constrained, clocks, sdc, mutants
and goals. Power passed its own items and failed only on a pending row that
no longer applied (the workload now runs the ring at 10 ns); record failed
the same way.

What failed, and why
--------------------

::

   FAIL  slack     setup/func/SS: -0.095375 ns, gen_row[0].u_load.beat[159]$_DFF_P_/QN to gen_row[1].u_load.u_queue.gen_entry[3].entry[159]$_DFF_P_/D; 10 of 30812 endpoints miss
   FAIL  slack     hold/func/FF: -0.034135 ns, scan_in[0] to u_tile0/scan_in[0]; 17 of 30810 endpoints miss
   FAIL  slack     min_period/func/SS: -1e-06 ns, u_tile0/core_clk; 8 of 8 endpoints miss
   OPEN  routing   opens: 2 of 58406 signal nets open; rules: 88,565 markers of the router's checker
   OPEN  lvs       wells: 13956 n-wells reach no tap; shorts: 676 shorts
   OPEN  electrical slew/func/SS: 6133 pins over; worst ...u_above_queue.gen_entry[1].entry[252]$_DFF_P_/SE 1.861 ns (at most 0.32); port_buffers: 41 ports
   OPEN  placement legal: overlap (50): u_tile0 (conv_tile) overlaps hold33026 ...
   OPEN  macros    overlap: 34488 overlaps: u_tile0 and TAP_ROW_100_0_0 at (118.26, 27.27) ...
   OPEN  levels    conv_tile: no run of its own has judged this GDS

* Setup on the sign-off's own extraction is much nearer than the flow's
  estimates: -95.4 ps on ten endpoints, all load beats going up to the next
  pocket's queue, against -221.8 ps on the global-route estimates.
* The minimum period of the tiles' clock pins was the timing model's
  rounding error (937.00134 ps against 937 ps); the views now state the
  period that the tile meets (6100599).
* Hold at FF fails on the scan inputs that enter tile 0's chains straight
  from the cluster's ports.
* The n-wells without a tap are in the notch rows, which the filler step
  leaves empty because it reads each tile as its bounding box.
* Placement and macros still read the tiles as their bounding boxes: the
  'tool:' rows were tried again with this version of the command and stand;
  ``scripts/check_notch_cells.tcl`` passes on the layout.
* The IR analysis read the bump feed points pasted into the configuration
  from the 742 um die, 405 VDD and 540 VSS points, where the grid stage of
  this die writes 459 and 612. The points now come from the grid stage
  (``make cluster-sources``, signoff/conv_cluster.power.toml). The tile's
  power had not entered either: the tile's report in this tree was from a
  spoilt run, so the cluster drew 3.65 mW, its own cells alone.
* Levels: the tile's passing run was made from a clean checkout, so this
  tree had no passing report of the tile for its GDS.

drc was run on its own afterwards on cluster-route-4 (cluster-drc-1,
3,756 s, on 542 of the die's 2,706 windows that the command draws): 12
rules fail, all from the unfinished routing (M4.W.3 12,549, M4.S.2 8,514,
M5.S.2 2,020, M6.S.2 2,002, cut spacing on V4, V5 and V6 about 1,000
each), and 890,732 markers fall in rules that stock blocks break too, which
the command does not judge.

Sign-off of the routed cluster (cluster-signoff-6)
--------------------------------------------------

The whole command on cluster-route-11 (build of 3020ea5, run at 59dd71c)::

   SIGNOFF FAIL conv_cluster (not signed off): 26 passed; failed: record;
   open: placement, macros, drc

Routing, LVS, parasitics, slack (setup +30.9 ps at SS, hold +3.4 ps at FF),
electrical, clocks, power (698.64 mW), IR (1.020% VDD, 1.212% VSS against
1.6%), levels, equivalence, gate simulation, crossings, coverage and mutants
(29 of 30) pass. The record check failed on the figures recorded from the
unrouted cluster, now recorded from this run. The run before it
(cluster-signoff-5) had stopped on sign-off's reading of the netlist: the
fanout and scan-enable trees named each buffer and its output net alike,
which left 2,110 nets without parasitics and the netlist unreadable for
power, IR and gate simulation; the names now differ.

drc ran on 542 of the die's 2,706 windows and fails one rule, M4.W.3 (an M4
shape whose height is an even multiple of the minimum width), with 11,470
markers. Each marker is the M4 pad (0.312 x 0.096 um) of a via of the
tile's SRAM grid, M4 to M5 on an SRAM's M4 supply pin, and all 11,470 lie
on a tile's SRAM (``make check-drc-pads``, ``scripts/check_drc_sram_pads.py``,
whose bad case with one marker in pocket 0 fails). In the tile's own drc
the command draws the SRAMs' pins from their LEF and the pads merge with
them; at the cluster it reads the SRAMs inside the tile's GDS as empty
cells. The row stays pending as the command's ('tool:'); a GDS of the
SRAMs with their pins drawn, given to both levels, would let the cluster's
drc see them, and has not been tried.

From a clean checkout (signoff-clean-1)
---------------------------------------

``make signoff`` on a fresh clone of 89504eb rebuilt both levels and ran
the command and the project's own checks in 87 min 35 s::

   SIGNOFF PASS conv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN conv_cluster (not signed off): 27 passed; open: placement, macros, drc
   signoff: 11 passed, 0 failed

The cluster's final DEF came out byte-identical to that of
cluster-route-11, and every figure equals cluster-signoff-6's, so the record
check passed. What stays open is the three rows of ``signoff/pending``, all
the command's ('tool:'), each with a check of our own that passes: the
notch cells against the L outlines (placement and macros) and the drc
markers on the tiles' SRAMs. The own steps (scan shift of both levels with
their broken cases, four-state outputs, BIST on the netlist, the targets
with flat timing and the IR sum, the drc pad check, the IR maps) all pass.
