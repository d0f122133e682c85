# Rukbat-CT convolution cluster

Rukbat-CT is the zero-skipping convolution cluster of an automotive vision
accelerator: eight hardened tiles and a thin top level in ASAP7 at
1.067 GHz. Each tile runs eight lanes that multiply only the nonzero INT8
activations of the zero-free brick format against a shared, double-buffered
weight brick, and the top broadcasts a 256-bit load stream into the tiles
and merges their results into a 256-bit result stream. Configuration and
memory BIST run over a daisy-chained register ring. The cluster is
326.16 x 812.43 um and holds 96 SRAMs. Each L-shaped tile is
156.006 x 194.67 um, with a 40 x 70 um notch that holds the top's pocket
logic.

<img src="doc/images/conv_cluster.png" alt="Routed cluster" width="150">

**Release 1.1 is commit FIXME-COMMIT, and the design is not signed off.**
It adds a rounding mode to every tile (`QUANT` bit 21, `ROUND_EVEN`) by
ECO on release 1.0's routed tile rather than by a new layout, and the same
ECO cuts the tile's SRAM pads to 0.072 um and adds spare sets. The cluster
is laid out again from release 1.0's netlist and tile views with one more
M7 pair over each column's weight bank 1, for static IR at the slow corner
(`runs/ir_slow_corner.rst`), and its own ECO adds spare sets and takes the
new tile under release 1.0's abstract. `doc/eco.rst` describes the ECO
stages. `make signoff` has not yet been run on a clean checkout of
release 1.1.

**Release 1.0 is commit d611fd9 (tag v1.0).** `make signoff` from a clean
checkout of that commit (release-1.0, 87 min 2 s) gives
`SIGNOFF PASS conv_tile: 29 passed` and `SIGNOFF OPEN conv_cluster (not
signed off): 27 passed; open: placement, macros, drc`, with all twelve steps
passing (`runs/release_1_0.rst`). Release 1.1 rebuilds it from that commit,
and both final DEFs match it byte for byte (release-1.0-rebuild, 40d9e34).

## Targets

Release 1.1's figures name the commit whose message or record gives them.
Where a figure comes from an ECO stage rather than from sign-off, the cell
says so. The tile's ECO figures are those of 07cbba6 and e778740, made
before the spare sets took their flop (e6fbc87), and must be confirmed on
the release commit: FIXME-FIGURE(tile ECO figures at the release commit).

| Target | Limit | Release 1.1 | Run, commit (1.1) | Release 1.0 (release-1.0, d611fd9) |
|---|---|---|---|---|
| Setup at SS, both modes | 937 ps, 28 ps uncertainty, 5% OCV | tile FIXME-FIGURE(tile setup at SS, sign-off); cluster FIXME-FIGURE(cluster setup at SS, sign-off). In the ECO stages: tile +2.6 ps in the flow's own extraction, cluster +22.0 ps | 07cbba6, 789f2fa | tile +34.7 ps; cluster +30.9 ps |
| Hold at SS, TT and FF | 8 ps uncertainty | tile FIXME-FIGURE(tile hold, sign-off); cluster FIXME-FIGURE(cluster hold, sign-off). Cluster +8.3 ps in its ECO stage | 789f2fa | tile +5.9 ps; cluster +3.4 ps (both at FF) |
| Flat timing across both levels, both modes | met, with the tiles' netlists and parasitics | FIXME-FIGURE(flat timing on the ECO layouts) | | pass: setup +17.1 ps, hold +8.3 ps at FF |
| Notch flops against tile port registers (review R11) | within 20 ps at SS and FF | FIXME-FIGURE(R11 at SS and FF on the ECO tile) | | 18.7 ps SS, 19.9 ps FF |
| Multiplier utilization, power-virus workload | at least 95% | FIXME-FIGURE(bench workload utilization) | | 100.0% |
| Static IR drop at 1.25 x power-virus power, power at SS | 3% per rail | FIXME-FIGURE(IR sum on the ECO layouts). The base at SS: tile 0.616% / 0.574% against its 0.8% share, cluster base 1.151% / 1.378% against 1.6%, summed 2.209% / 2.440% | base-tile-signoff-2, base-cluster-signoff-1 (`runs/ir_slow_corner.rst`) | 2.099% / 2.186%, with the power taken at TT; at SS the released tile's VDD drop was 0.814%, over its share (`runs/ir_slow_corner.rst`) |
| Tile outline | die_area_um2 at most 30,370 | 30,370 (156.006 x 194.67 um), held by the frozen check | e778740 | 30,370 |
| Tile utilization over the L | 52% | FIXME-FIGURE(routed utilization of the ECO tile, with and without the spare sets) | | 50.5% placed, 51.8% routed |
| Plain channels between tiles | at most 12 um | 4.32 um; the spine 11.784 um (no floorplan script changed since 1.0) | | 4.32 um; the spine 11.784 um |
| SLVT share of cells | at most 32% | FIXME-FIGURE(SLVT share, tile and top) | | tile 10.3%, top 0.6% |
| Routing, LVS, parasitics, electrical, clocks, power, levels | sign-off | FIXME-FIGURE(sign-off rows at both levels). Both ECO stages end their check rounds with 0 router markers, since they fail otherwise | 07cbba6, 789f2fa | pass at both levels; 0 router markers |
| DRC | sign-off | tile: passes with the cut pads on the released tile (24b78ea), FIXME-FIGURE(tile drc on the ECO tile); **cluster open**, see below | 24b78ea | tile pass; **cluster open, tool:** 11,470 M4.W.3 markers on the tiles' SRAM pads |
| Placement and macros at the cluster | sign-off | **open, tool:** FIXME-FIGURE(overlap counts in the 1.1 cluster sign-off) | | **open, tool:** the tiles read as their bounding boxes; `scripts/check_notch_cells.tcl` passes |
| Function: bench, coverage, mutants, equivalence, RTL, gate simulation, crossings | sign-off | FIXME-FIGURE(function rows at both levels). The bench adds the rounding test, eleven runs in all | f6d9982 | pass; coverage 100%; mutants 28 of 30 (tile) and 29 of 30 (cluster), survivors argued equivalent |
| Scan shift, four-state outputs, BIST on the netlist | own checks | FIXME-FIGURE(scan, four-state and BIST on the ECO netlists). Tile chains of 3,492 and 3,493 flops, 34.9 us a pattern (`doc/integration.rst`) | | pass: 32 chains of at most 3,492 flops; 96 of 96 SRAMs pass BIST |
| Cells, tile / top | planned 48,000 / 28,000, at most 1.5 times that | FIXME-FIGURE(synthesized cells of the changed tile); placed: 556 added in the tile, 729 in the top | e778740, 789f2fa | 35,903 / 31,075 synthesized; 318,242 over both levels |

## ECO footprint

Each level is counted against its start: the tile against release 1.0's
routed tile, the cluster against the cluster base. Counts of cells removed,
resized and moved and of nets rerouted are the frozen check's.

| Item | Tile | Cluster |
|---|---|---|
| Cells added | 556 (e778740) | 729 (789f2fa) |
| Of them spare and tie cells | 441 in 49 sets (`doc/integration.rst`) | 729 in 81 sets (789f2fa) |
| Cells removed, resized, moved | none (e778740) | FIXME-FIGURE(frozen check on the 729-cell cluster); none with the 567 spare cells of b2cb90b |
| Nets rerouted | 586 (e778740) | FIXME-FIGURE(nets rerouted in the 729-cell cluster); 220 at b2cb90b |
| Nets routed by the ECO stage | 705 (07cbba6) | FIXME-FIGURE(nets routed by the cluster stage); 326 at b2cb90b |
| Fillers removed | 529 (07cbba6) | FIXME-FIGURE(fillers removed in the 729-cell cluster); 409 at b2cb90b |
| SRAM pads cut to 0.072 um | 6,575 (24b78ea, on the released tile) | none |
| Wires on M6 (cluster M6 and M7) | unchanged, checked by the stage (6f32d75) | unchanged, checked by the stage (b2cb90b) |

GDS shapes that differ from the start, per layer, FIXME-FIGURE(GDS shape
differences per layer at both levels):

| Layer | Tile against release 1.0 | Cluster against the base |
|---|---|---|
| Cell layers (active, gate, threshold implants) | FIXME | FIXME |
| M1 | FIXME | FIXME |
| V1 | FIXME | FIXME |
| M2 | FIXME | FIXME |
| V2 | FIXME | FIXME |
| M3 | FIXME | FIXME |
| V3 | FIXME | FIXME |
| M4 | FIXME | FIXME |
| V4 | FIXME | FIXME |
| M5 | FIXME | FIXME |
| V5 | FIXME | FIXME |
| M6 | FIXME | FIXME |
| V6, M7 | no tile wiring | FIXME |
| V7 to M9 | no tile wiring | FIXME |

## Closed and open

Closed in release 1.1:

- Release 1.0 rebuilt from its own commit, both final DEFs byte-identical
  to the release (release-1.0-rebuild).
- The rounding mode in the RTL, the reference model and the bench, whose
  two simulators draw the same 388 even and 325 odd ties (276bfb6).
- Static IR at the slow corner on the base: the cluster's extra M7 pair
  over each column's weight bank 1 brings the tile's VDD drop from 0.814%
  to 0.616% against its 0.8% share (`runs/ir_slow_corner.rst`).
- The ECO stages at both levels: the tile keeps its M6 wires, and its
  abstract keeps release 1.0's pins and metal and cut layers, so the
  cluster base's routes stand (6f32d75, b2cb90b). The frozen check passed
  on the layouts of e778740 and b2cb90b.
- Spare sets at both levels: 99.9% of the tile's cells and 100.0% of the
  top's cells lie within 20 um of a set (e6fbc87, 789f2fa).

Open:

- `make signoff` from a clean checkout of release 1.1 has not been run, so
  neither level has a sign-off verdict on its ECO layout, and the tile's
  release bars have not been run on it.
- conv_cluster placement and macros (tool, in `signoff/pending`): the
  command reads each tile as its bounding box, so the top's cells in the
  notches count as overlaps. Release 1.0 had 37 overlaps, 20,387 cells off
  their rows and 117,328 macro overlaps. The spare sets add top cells in
  the notches, FIXME-FIGURE(placement and macros counts in the 1.1
  cluster sign-off). `scripts/check_notch_cells.tcl` stands in.
- conv_cluster drc (tool, in `signoff/pending`): the tile ECO cuts the
  6,575 SRAM pads from 0.096 um to 0.072 um, an odd multiple of the
  minimum height that rule M4.W.3 allows, and the tile's own drc still
  passes with them (24b78ea). The cluster's drc on the ECO tile's GDS gave
  FIXME-FIGURE(cluster drc M4.W.3 markers on the ECO tile's GDS). The row
  stays until the whole sign-off of release 1.1 has run.
- The 0.072 um pad height and the 24 nm grid. The drc deck passes it, but
  the deck leaves out the rule manual's M4.W.4 (no M4 polygon may span an
  even number of minimum-width tracks) with the comment 'not coded', and the
  technology LEF's width table for M4 lists 0.024, 0.120, 0.216, 0.312 and
  0.408 um, which 0.072 um is not. The new pads' edges lie 12 nm off the
  24 nm grid.
- Hold cells at the cluster: 5,198 in the cluster base (5,496 in release
  1.0), which the cluster's ECO keeps as they are.
- Spare cells at the cluster are 1.6% of the top's cells against the
  planned 1%, because every set holds the whole mix and 81 squares hold
  top logic.
