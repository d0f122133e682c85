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

**Release 1.2 is commit c270952, and the design is not signed off.** It
adds `STATUS` bit 5, `SAT`, to every tile: the flag is set when the output
stage clamps one of the job's results to 127 and is cleared by an accepted
start and by the core reset. The change is a metal-only ECO on release
1.1's routed tile with the spare cells that 1.1 placed: every cell, filler
and tap keeps its master and place, and sign-off's frozen check keeps
`base_layers` against 1.1. The same release draws the tile's SRAM pads
0.024 um wide on the M4 grid, and the cluster keeps release 1.1's layout
with the new tile views. The ECOs now stand as the requirements give them:
the tree holds the frozen design (release 1.0's RTL, bench and tile flow,
and the cluster base's flow), each release is a patch, change list and
make rules under `eco/`, and each has sign-off configurations of its own.
`make signoff` from a clean checkout (signoff-clean-13 at 63bf9b6, 13 of
13 steps passing) gives `SIGNOFF PASS conv_tile_eco_1_2: 30 passed`, with the
frozen check keeping `base_layers` against 1.1, and `SIGNOFF OPEN
conv_cluster_eco_1_2: 28 passed`, open only on its three 'tool:' rows
(placement, macros, and a frozen check that the command refuses on a
layout equal to its start). The ECO stages are described in `doc/eco.rst`, and the
metal-only change in `runs/tile_metal_eco.rst`.

**Release 1.1 is commit 69e49e3**, the rounding mode (`QUANT` bit 21) by
an ECO on release 1.0's routed tile with spare sets at both levels, on the
cluster base, which is release 1.0's netlist laid out again with one more
M7 pair over each column's weight bank 1 and fixed clock stages
(`runs/ir_slow_corner.rst`, `runs/cluster_notch_skew.rst`). `make signoff`
from a clean checkout of it gave `SIGNOFF PASS conv_tile` and `SIGNOFF
OPEN conv_cluster` on two 'tool:' rows (signoff-clean-3,
`runs/release_1_1.rst`); judged again under its own configurations'
names, it gives the same verdicts and figures (form-signoff-1).

**Release 1.0 is commit d611fd9 (tag v1.0).** `make signoff` from a clean
checkout of that commit gave `SIGNOFF PASS conv_tile` and `SIGNOFF OPEN
conv_cluster` on three 'tool:' rows (release-1.0, `runs/release_1_0.rst`).
`make check-releases` rebuilds release 1.0's tile, the cluster base and
both levels of releases 1.1 and 1.2 from the tree, with no history read,
and holds their six final DEFs to `runs/releases.sha256`.

## Targets

Release 1.2's figures are from signoff-clean-13, `make signoff` in a
fresh clone of 63bf9b6 (whose design files are c270952's): the sign-off
command's at both levels and the own checks that follow it (flat timing,
R11, utilization, channels, SLVT, IR sum, scan, four-state outputs and
BIST). They equal those of signoff-clean-12 (a clone of aa129a6) and of the
step-by-step runs before it (tile-record-12, cluster-record-12,
cluster-power-12, targets-12). Runs are rows of `runs/runs.csv`, and
sign-off figures are in `runs/signoff.csv`.

| Target | Limit | Release 1.2 | Run | Release 1.1 (signoff-clean-3) |
|---|---|---|---|---|
| Setup at SS, both modes | 937 ps, 28 ps uncertainty, 5% OCV | tile +35.2 ps; cluster +36.7 ps | signoff-clean-13 | tile +35.2 ps; cluster +36.6 ps |
| Hold at SS, TT and FF | 8 ps uncertainty | tile +6.0 ps; cluster +8.5 ps | signoff-clean-13 | tile +6.0 ps; cluster +8.5 ps |
| Flat timing across both levels, both modes | met, with the tiles' netlists and parasitics | pass: setup +17.1 ps at SS, hold +8.5 ps at FF | signoff-clean-13 (`make targets`) | pass: setup +15.7 ps, hold +8.3 ps |
| Notch flops against tile port registers (review R11) | within 20 ps at SS and FF | 15.7 ps at SS, 15.7 ps at FF | signoff-clean-13 (`make targets`) | 15.7 ps at SS and FF |
| Multiplier utilization, power-virus workload | at least 95% | 100.0% | signoff-clean-13 | 100.0% |
| Static IR drop at 1.25 x power-virus power, power at SS (0.63 V) | 3% per rail | summed: VDD 2.210%, VSS 2.294% (tile 0.617% / 0.574% against its 0.8% share, cluster 1.151% / 1.261% against 1.6%) | signoff-clean-13 (`make target-ir-sum`) | summed 2.210% / 2.294% |
| Tile outline | die_area_um2 at most 30,370 | 30,370 (156.006 x 194.67 um), kept by the frozen check | signoff-clean-13 | 30,370 |
| Tile utilization over the L | 52% | 52.0% routed, 51.8% without the spare sets (no cell added) | signoff-clean-13 | 52.0%, 51.8% |
| Plain channels between tiles | at most 12 um | 4.32 um; the spine 11.784 um | signoff-clean-13 | the same |
| SLVT share of cells | at most 32% | tile 10.2%, top 0.2% | signoff-clean-13 | tile 10.2%, top 0.2% |
| Routing, LVS, parasitics, electrical, clocks, power, levels | sign-off | pass at both levels; 0 router markers | signoff-clean-13 | pass at both levels |
| DRC | sign-off | pass at both levels, with the SRAM pads at 0.024 um on the M4 grid; `make check-sram-pads` passes (6,575 pads in the width table and on the grid, 0.820 um from the nearest SRAM signal pin) | signoff-clean-13 | pass at both levels, pads at 0.072 um |
| Frozen check | sign-off | tile pass: `base_layers`, pins, pin order, outline, placement and clock tree kept against release 1.1, with the five spare flops that join a clock as exceptions (cells added, removed, resized and moved 0; 38 nets rerouted); cluster **open, tool:** its DEF is byte-identical to 1.1's, which the command refuses to compare, and `make eco-1.2-cluster` compares them | signoff-clean-13 | pass at both levels against 1.0's tile and the base |
| Placement and macros at the cluster | sign-off | **open, tool:** the tiles read as their bounding boxes; `scripts/check_notch_cells.tcl` passes | signoff-clean-13 | the same |
| Function: bench, coverage, mutants, equivalence, RTL, gate simulation, crossings | sign-off | pass; the bench adds the saturation test (twelve runs); coverage 100% of lines and branches; mutants 28 of 30 (tile) and 29 of 30 (cluster); equivalence pairs each new register with the spare flop that holds it | signoff-clean-13 | pass; mutants 28 of 30 and 29 of 30 |
| Scan shift, four-state outputs, BIST on the netlist | own checks | pass on the ECO netlists: scan shift through 32 chains of at most 3,493 flops, the five spare flops among them, and 96 of 96 SRAMs pass BIST; no control output of the cluster or of any tile unknown from 16 edges after reset through the workload, on the routed cluster netlist around the tile netlist (`runs/xcheck_cluster.rst`) | signoff-clean-13, xcheck-cluster-13 | pass (four-state on the cluster RTL and the tile netlist only) |
| Cells, tile / top | planned 48,000 / 28,000, at most 1.5 times that | 36,094 / 31,075 synthesized from the patched RTL; the layout's cells are 1.1's | signoff-clean-13 | 35,590 / 31,075 |

The IR figures of the other corners, for the chip team, are release 1.1's
(the change adds no cell and moves no supply shape but the pads' vias): the
tile drops 0.564% / 0.523% at TT and 0.585% / 0.542% at FF (ir11-tile-tt,
ir11-tile-ff), and the cluster 0.936% / 1.187% at TT and 0.839% / 1.187%
at FF (ir12-cluster-tt, ir12-cluster-ff).

## ECO footprint of release 1.2

The tile is counted against release 1.1's routed tile by the frozen check
of `conv_tile_eco_1_2`, and by the stage's own report
(`build/eco_1_2/conv_tile/reports/eco.txt`).

| Item | Tile | Cluster |
|---|---|---|
| Cells added, removed, resized or moved | none | none (the DEF is byte-identical to 1.1's) |
| Spare cells used | 12 in five sets: set 34 (flag flop, `AO22x1`, `INVx2`, `NAND2x1`, `AO21x1`), set 41 (clamp flop, `AO22x1`, `NAND2x1`), set 46 (clamp flop, `NAND2x1`), sets 40 and 47 (a clamp flop each); 380 spare cells left | none |
| Pins moved | 55, 37 of them off the sets' tie nets | none |
| Nets touched | 36: 13 new nets routed whole, 18 nets that took pins (each a branch from its nearest old pin, old wire kept), 11 that lost pins (5 tie nets and 6 scan or read-path nets, wire pruned back to the branch point), one tie net (`spare_47_low`) routed again in full; 124 old shapes went and 252 came; the other 43,761 nets keep their wires exactly | none |
| SRAM pads | 6,575 pads from 0.072 to 0.024 um, each via moved 12 nm onto the M4 track | none |
| M6 and the abstract | unchanged, checked by the stage and by the cluster's abstract comparison | unchanged |

Polygons of each GDS layer that differ from release 1.1
(`scripts/gds_layer_diff.py`, the tile flattened; the cluster's own wiring
outside the tiles):

| Layer | Tile | Cluster |
|---|---|---|
| Cell layers and M1 | 0 | 0 |
| V1, M2 | 68, 77 | 0 |
| V2, M3 | 108, 88 | 0 |
| V3, M4 | 76, 13,209 (the pads with the signal wires) | 0 |
| V4, M5 | 65,796 (the pads' vias), 23 | 0 |
| M6 and above | 0 | 0 |

## Closed and open

Closed in release 1.2: `STATUS.SAT` in the specification, interface,
reference model, RTL and bench, all as the patch `eco/1_2/change.patch`;
the metal-only stage on release 1.1's routed tile, with touched nets
keeping their wires and no cell added; the tap check of the change list
against the patched RTL's netlist, with a bad list that taps a clamp
without its rounding carry; the flag's flop on an ungated leaf with no port
register and the clamp flops on `r_clk`, each cut into a scan chain and
chosen by hold at FF (`runs/tile_metal_eco.rst`); the SRAM pads in the M4
width table and on the grid (`runs/sram_pads_grid.rst`); the ECO form, in
which the tree is the frozen design and releases 1.1 and 1.2 are patches
with configurations of their own (`runs/eco_form.rst`); release 1.0's tile,
the base and both levels of 1.1 rebuilt byte for byte from an export of the
tree without history (form-rebuild-1); the review rows R20 to R24.
The starting configurations ran once each as records in signoff-clean-12's
clone: `signoff/conv_tile.toml` (release 1.0's tile) gave `SIGNOFF PASS
conv_tile: 28 passed` (start-tile-record), and `signoff/conv_cluster.toml`
(the base) gave `SIGNOFF OPEN conv_cluster: 26 passed; open: placement,
macros, drc`, open on its two 'tool:' rows and on the listed drc miss of
release 1.0's SRAM pads (start-cluster-record). Their figures are rows of
`runs/signoff.csv`.

Open:

- conv_cluster placement and macros ('tool:' rows in `signoff/pending`,
  for every cluster configuration; tried again with signoff 1.6d in
  signoff-clean-13, and still true): the command reads each tile as its
  bounding box, so the top's cells in the notches count as 37 overlaps,
  20,434 cells off their rows and 118,316 macro overlaps.
  `scripts/check_notch_cells.tcl` holds every top cell outside the tiles'
  L outlines and passes. The kit's technology LEF defines no OVERLAP
  layer, so the tile's abstract cannot state its L to the command.
- conv_cluster_eco_1_2 frozen ('tool:', still true in signoff-clean-13):
  release 1.2 leaves the cluster's layout as 1.1 left it, the command refuses to compare a start equal to
  the final layout, and `make eco-1.2-cluster` compares the two DEFs byte
  for byte instead.
- conv_cluster (the base's configuration) drc: 11,433 M4.W.3 markers on
  release 1.0's SRAM pads, the layout's own fault, fixed by release 1.1.
- The SRAMs are black boxes: the chip team must check M4 and V4 at the
  pads with the SRAMs' own layout. Six of the eight tiles lie 6 to 18 nm
  off the cluster's 24 nm M4 grid, which the kit's deck does not check
  (`doc/integration.rst`).
- The flag is set a cycle after the clamp, because the clamps arrive too
  late for a gate before a flop; no ring read can see the difference.
- Spare cells at the cluster are 1.6% of the top's cells against the
  planned 1%, since every set holds the whole mix.
- The cluster cannot run the command's release bars while its 'tool:' rows
  stand. The cluster's abstract was not tried in a chip-level placement,
  and the SRAMs are the kit's fakeram macros with a typical view only, so
  power, IR and SRAM timing are estimates.

## Hand-off

`make` builds every view from a clean checkout; nothing that it builds is
committed. Times are those of this release's runs on this machine (eight
threads).

| Target | What it builds | Where | Time |
|---|---|---|---|
| `make gds-tile views-tile` | release 1.0's tile, its GDS and views | `build/conv_tile/` | 3 minutes |
| `make cluster-gds` | the cluster base, from the tree's cluster netlist and release 1.0's tile views | `build/conv_cluster/` | 11 minutes |
| `make eco-1.1` | the patched sources, the changed tile's netlist, both ECO stages, their GDS and views | `build/eco_1_1/` | 8 minutes |
| `make eco-1.2` | the patched sources on 1.1's copy, the patched tile's netlist, the tap check, the metal-only stage, the tile's GDS and views, and the cluster of 1.1 with them | `build/eco_1_2/` | 2 minutes |
| `make check-releases` | all of the above, each of the six final DEFs held to `runs/releases.sha256` | the four above | 16 minutes from nothing (941 s, signoff-clean-12); 22 minutes in int-releases-12; 43 minutes in signoff-clean-13 beside a CI run |
| `make signoff` | all of the above, the release's own checks, the sign-off command on release 1.2's configurations and the project's own checks | `build/signoff/`, `build/signoff_*.log` | 81 minutes: 941 s to rebuild every release from nothing, then 65 min 36 s for the sign-off and the own checks (signoff-clean-12); 171 minutes in signoff-clean-13 (2,584 s of rebuild beside a CI run, the tile sign-off 2,012 s and the cluster 5,430 s, against 2,765 s before, on this replaced machine) |
| `make ir-maps ir-hot-spots` | IR maps of both rails at both levels and the hot-spot list, from the sign-off reports | `doc/images/ir_*.png`, `build/targets/ir/` | seconds |

The chip team's notes are in `doc/integration.rst`: placement, pins and
budgets, clocks, scan chains (now 3,493 flops at most), the spare cells,
bumps, currents, the IR share and what each open row means for them.
`make check-views` holds both levels' views of release 1.2 to their
netlists.

## Layout

Trees are under `rtl/` (Verilog), `tb/` (reference model, testbench and
simulation models), `constraints/` (SDC by level and mode), `flow/`
(floorplan, power grid, placement, clock tree, routing, ECO, views and
checks, per level), `eco/` (each release's patch, change lists and ECO
rules), `signoff/` (sign-off configurations of the frozen design and of
each release, frozen exceptions and pending items), `doc/` (specification, interface, floorplans, ECO
stages, integration notes, design review), `runs/` (run table and
records), `tests/` and `scripts/` (the project's own checks and their
cases) and `tools/` (how synthesis, place and route, simulation and
equivalence are invoked, with the tool versions and which tool runs each
step).

## Required tools

The flow needs the tools listed in `tools/README.rst` and the installed
`signoff` command, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off.

## Test command

    make ci

It runs what CI runs: the lock of every sign-off configuration, the
release's patched sources, the sign-off groups lock, design, bench and
coverage on the release's configurations at both levels and mutants at the
cluster, the release's bench in the four-state simulator with the busy
check in every tile, the tile flow through placement with its floorplan,
constraint and supply checks, the equivalence proof of the placed netlist,
and the early sign-off of both levels of the frozen design. A fresh clone
of 922b35e, with release 1.2 under sign-off, passed all twelve checks with
CI=true and an empty HOME in 14 min 38 s (ci-17; ci-16 on aa129a6 took
14 min 17 s beside a sign-off run), and a fresh clone of 63bf9b6 in
19 min 50 s beside `make signoff`'s rebuild of every release (ci-18), and one of c6ad6f1 alone in 18 min 53 s (ci-19). `make signoff` rebuilds
release 1.0's tile, the cluster base and every release, runs the release's
own checks, the sign-off command on the release's configuration at each
level and then the project's own checks; it runs outside CI.
