# Rukbat-CT convolution cluster

Rukbat-CT is the zero-skipping convolution cluster of an automotive vision
accelerator: eight hardened tiles and a thin top level in ASAP7 at
1.067 GHz. Each tile runs eight lanes that multiply only the nonzero INT8
activations of the zero-free brick format against a shared, double-buffered
weight brick, and the top broadcasts a 256-bit load stream into the tiles
and merges their results into a 256-bit result stream. Configuration and
memory BIST run over a daisy-chained register ring.

![Cluster](doc/images/conv_cluster.png)

The design is **not signed off**: the cluster's sign-off ends OPEN, with
only the sign-off command's own three rows left ('tool:' rows in
`signoff/pending`). `make signoff` from a clean checkout of 89504eb
(signoff-clean-1, 87 minutes) gives `SIGNOFF PASS conv_tile: 29 passed` and
`SIGNOFF OPEN conv_cluster (not signed off): 27 passed; open: placement,
macros, drc`, and all eleven steps pass, the project's own checks among
them. The tile keeps its outline of 156.006 x 194.67 um with a 40 x 70 um
notch. The cluster routes clean through the scripted flow under its own
bars: 0 router markers, setup +30.9 ps and hold +3.4 ps at sign-off, every
boundary path within 20 ps of its tile's port registers. The RTL was frozen
at 859c7a8 and changed since in the spine stages alone, with its reasons
in `runs/rtl_pocket_stages.rst`.

## Status

Figures come from the runs named in the last column: rows of
`runs/runs.csv` (each with its commit) and the records beside it. The
sign-off figures of each level are in `runs/signoff.csv` (the tile's from
tile-signoff-5 and -6, the cluster's from cluster-signoff-6), and the
clean-checkout run signoff-clean-1 at 89504eb reproduced every one of them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, both modes | 937 ps, 28 ps uncertainty, 5% OCV | tile +34.7 ps; cluster +30.9 ps | tile-signoff-5/6, cluster-signoff-6 |
| Hold at SS and FF | 8 ps uncertainty | tile +5.9 ps; cluster +3.4 ps (FF) | tile-signoff-5/6, cluster-signoff-6 |
| Flat timing across both levels, both modes | met, with the tiles' netlists and parasitics | pass: setup +17.1 ps, hold +8.3 ps at FF | flat-timing-3 |
| Notch flops against tile port registers (review R11) | within 20 ps at SS and FF | 18.7 ps SS, 19.9 ps FF on the routed tree | flat-timing-3 |
| Multiplier utilization, power-virus workload | at least 95% | 100.0% | bench `+test=workload`, both sign-offs |
| Tile outline | die_area_um2 at most 30,370 | 30,370 (156.006 x 194.67 um) | tile-signoff-6 |
| Tile utilization over the L | 52% | 50.5% placed, 51.8% routed | `make target-utilization` |
| Plain channels between tiles | at most 12 um | 4.32 um; the spine 11.784 um | `make target-channels` |
| SLVT share of cells | at most 32% | tile 10.3%, top 0.6% | `make target-slvt` |
| Static IR drop at 1.25 x power-virus power | 3% per rail | 2.099% VDD and 2.186% VSS for both levels summed: tile 0.659% (share 0.8%), cluster 1.020% / 1.212% (share 1.6%, 698.64 mW); the cluster lumps each tile's current at its block | tile-signoff-6, cluster-signoff-6, `make target-ir-sum` |
| Routing, LVS, parasitics, electrical, power, levels | sign-off | pass at both levels; the cluster's router leaves 0 markers | tile-signoff-6, cluster-signoff-6 |
| DRC | sign-off | tile pass; **cluster open, tool:** one rule, M4.W.3, 11,470 markers on 542 of 2,706 windows, every one on a tile's SRAM, whose pins the command draws at the tile but not inside the tile's GDS at the cluster; `make check-drc-pads` stands in and passes | tile-signoff-6, cluster-signoff-6 |
| Placement and macros at the cluster | sign-off | **open, tool:** the check reads each tile as its bounding box, so the notch cells count as overlaps; `scripts/check_notch_cells.tcl` passes | cluster-signoff-6 |
| Function: bench, coverage, mutants, equivalence, RTL, gate simulation, crossings | sign-off | pass; coverage 100% lines and branches; mutants 28 of 30 (tile, both survivors argued equivalent in `runs/tile_mutants.rst`) and 29 of 30 (cluster) | tile-signoff-6, cluster-signoff-6 |
| Scan shift, four-state outputs, BIST on the netlist | own checks | pass: 32 chains of at most 3,492 flops (34.9 us a pattern at 100 MHz); 96 of 96 SRAMs pass BIST and the faulty case fails exactly its banks | `make scan-sim-cluster`, `xcheck`, `bist-netlist` on cluster-route-11 |
| Cells, tile / top | planned 48,000 / 28,000, at most 1.5 times that | 35,903 / 31,075 synthesized | both sign-offs' size check |

Closed in this pass: the cluster's detailed routing (96,147 markers to 0,
`runs/cluster_pockets.rst`), its timing at sign-off, review R11 on the
routed tree, electrical and port buffers, LVS, parasitics, scan chains at
the ports (32 chains of at most 3,492 flops), and the power of the top's
cells measured over the workload's steady window
(`runs/cluster_power_activity.rst`). Open: three rows that are the
sign-off command's ('tool:' in `signoff/pending`, each with a check of our
own standing in): placement and macros, which read each tile as its
bounding box, and the cluster's drc, one rule (M4.W.3) whose 11,470 markers
all lie on the tiles' SRAMs, which the command reads as empty cells inside
a tile's GDS. The record check failed only on figures recorded before this
layout; recorded since, it passes in signoff-clean-1.
`signoff/pending` lists every failing sign-off item with its figure.

## Layout

Trees are under `rtl/` (Verilog), `tb/` (reference model, testbench and
simulation models), `constraints/` (SDC by level and mode), `flow/`
(floorplan, power grid, placement, clock tree, routing and checks, per
level), `signoff/` (sign-off configuration and pending items), `doc/`
(specification, interface, floorplans, integration notes, design review),
`runs/` (run table and records), `tests/` and `scripts/` (the project's own
checks and their cases) and `tools/` (how synthesis, place and route,
simulation and equivalence are invoked, with the tool versions and which
tool runs each step).

## Required tools

The flow needs the tools listed in `tools/README.rst` and the installed
`signoff` command, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off.

## Test command

    make ci

It runs what CI runs: the sign-off groups lock, design, bench and
coverage at both levels and mutants at the cluster, the tile flow through placement with its
floorplan, constraint and supply checks, the equivalence proof of the placed
netlist, and the early sign-off of both levels. `make signoff` builds both
levels to GDS from a clean checkout, runs the sign-off command at each and
then the project's own checks (scan shift, four-state outputs after reset,
BIST on the netlist, and the targets above); it runs outside CI.
