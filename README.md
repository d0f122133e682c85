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

**Release 1.0 is commit d611fd9, and the design is not signed off.**
`make signoff` from a clean checkout of that commit (release-1.0,
87 min 2 s; tag v1.0) gives `SIGNOFF PASS conv_tile: 29 passed` and
`SIGNOFF OPEN conv_cluster (not signed off): 27 passed; open: placement,
macros, drc`, and all twelve steps pass, the project's own checks among
them (`runs/release_1_0.rst`). The three open rows are faults of the sign-off
command in reading a hierarchy ('tool:' rows in `signoff/pending`), each
with a check of our own that stands in and passes. Later commits change
documents and run records only.

## Targets

Figures are those of release-1.0 at d611fd9, which rebuilt the layouts
of tile-signoff-6 and cluster-signoff-6 byte for byte and gave the same
figures. Runs are rows of `runs/runs.csv` with their commits; sign-off
figures of each level are in `runs/signoff.csv`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, both modes | 937 ps, 28 ps uncertainty, 5% OCV | tile +34.7 ps; cluster +30.9 ps | release-1.0, d611fd9 |
| Hold at SS, TT and FF | 8 ps uncertainty | tile +5.9 ps; cluster +3.4 ps (both at FF) | release-1.0, d611fd9 |
| Flat timing across both levels, both modes | met, with the tiles' netlists and parasitics | pass: setup +17.1 ps, hold +8.3 ps at FF | release-1.0 (`make targets`), d611fd9 |
| Notch flops against tile port registers (review R11) | within 20 ps at SS and FF | 18.7 ps SS, 19.9 ps FF on the routed tree | release-1.0 (`make targets`), d611fd9 |
| Multiplier utilization, power-virus workload | at least 95% | 100.0% | bench `+test=workload` in both sign-offs, d611fd9 |
| Static IR drop at 1.25 x power-virus power | 3% per rail | both levels summed: VDD 2.099%, VSS 2.186% (tile 0.659% / 0.537% against its 0.8% share, cluster 1.020% / 1.212% against 1.6%, at 698.64 mW) | release-1.0 (`make target-ir-sum`), d611fd9 |
| Tile outline | die_area_um2 at most 30,370 | 30,370 (156.006 x 194.67 um) | release-1.0, d611fd9 |
| Tile utilization over the L | 52% | 50.5% placed, 51.8% routed | release-1.0 (`make targets`), d611fd9 |
| Plain channels between tiles | at most 12 um | 4.32 um; the spine 11.784 um | release-1.0 (`make targets`), d611fd9 |
| SLVT share of cells | at most 32% | tile 10.3%, top 0.6% | release-1.0 (`make targets`), d611fd9 |
| Routing, LVS, parasitics, electrical, clocks, power, levels | sign-off | pass at both levels; 0 router markers | release-1.0, d611fd9 |
| DRC | sign-off | tile pass; **cluster open, tool:** 11,470 M4.W.3 markers, every one on a pad of a tile's SRAM grid on an SRAM supply pin, which the tile's own drc passes; `make check-drc-pads` stands in and passes | release-1.0, d611fd9 |
| Placement and macros at the cluster | sign-off | **open, tool:** the command reads each tile as its bounding box, so the top's cells in the notches count as overlaps; `scripts/check_notch_cells.tcl` passes | release-1.0, d611fd9 |
| Function: bench, coverage, mutants, equivalence, RTL, gate simulation, crossings | sign-off | pass; coverage 100% lines and branches; mutants 28 of 30 (tile, both survivors argued equivalent in `runs/tile_mutants.rst`) and 29 of 30 (cluster, its survivor argued equivalent and the invariant checked by the bench in `runs/mutant_survivor_busy.rst`) | release-1.0, d611fd9 |
| Scan shift, four-state outputs, BIST on the netlist | own checks | pass: 32 chains of at most 3,492 flops (34.9 us a pattern at 100 MHz); 96 of 96 SRAMs pass BIST on the routed netlist, and the faulty case fails exactly its 64 banks | release-1.0, d611fd9 |
| Cells, tile / top | planned 48,000 / 28,000, at most 1.5 times that | 35,903 / 31,075 synthesized; 318,242 over both levels | release-1.0 (size check), d611fd9 |

The tile also passes the sign-off command's release bars
(`signoff run signoff/conv_tile.toml --release`, run tile-release-1, 28 minutes: `SIGNOFF PASS conv_tile: 29 passed`). The cluster cannot run them while its three 'tool:'
rows stand.

## Closed and open

Closed: both levels' layouts, routed with 0 router markers, with timing
met at every corner and mode at sign-off and in flat timing across the
hierarchy; the static IR drop of both levels summed at 1.25 times the
power-virus power, with 0.90 points (VDD) and 0.81 points (VSS) of the 3%
in hand (`runs/ir_hot_spots.rst`); function, coverage, mutants,
equivalence and crossings at both levels; scan, four-state outputs and
BIST on the netlist; the hand-off views of both levels, with an abstract of
the cluster that keeps the chip off M1 to M8 and gives the supplies on M9.

Open, each in `signoff/pending` with its figure:

- conv_cluster placement and macros (tool): the command reads each tile as
  its bounding box, so the top's pocket cells in the notches count as 37
  overlaps, 20,387 cells off their rows and 117,328 macro overlaps.
  `scripts/check_notch_cells.tcl` holds every top cell outside the tiles'
  L outlines and passes.
- conv_cluster drc (tool): one rule, M4.W.3, 11,470 markers on 542 of
  2,706 windows, every one on a pad of a tile's SRAM grid on an SRAM
  supply pin. The SRAMs have no layout, and the tile's own drc passes the
  same pads. `make check-drc-pads` stands in. Drawing the SRAMs' LEF pins
  into the tile's GDS was tried and fails the tile's drc on M4.S.2 instead,
  since the kit's SRAM abstract puts each signal pin 24 nm from a supply pin.

The sign-off command was run again on the placement and macros rows at
version 1.6d with the same result.

## Hand-off

`make` builds every view from a clean checkout; nothing that it builds is
committed. Times are those of release-1.0 and signoff-clean-2 on this
machine (eight threads).

| Target | What it builds | Where | Time |
|---|---|---|---|
| `make gds-tile views-tile` | the routed tile from RTL, its GDS and views | `build/conv_tile/final/`, `build/conv_tile/views/` | about 2.5 minutes, synthesis included |
| `make cluster-gds` | the routed cluster on the tile's views, its GDS with the tiles merged | `build/conv_cluster/final/` | about 10 minutes, synthesis included |
| `make views` | both levels' views: LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode | `build/conv_tile/views/`, `build/conv_cluster/views/` | about 1 minute after the layouts (`runs/handoff_views.rst`) |
| `make signoff` | all of the above, the sign-off command at both levels and the project's own checks | `build/signoff/`, `build/signoff_*.log` | 87 minutes |
| `make ir-maps ir-hot-spots` | IR maps of both rails at both levels, at the virus power and at 1.25 times, and the hot-spot list | `doc/images/ir_*.png`, `build/targets/ir/` | seconds, from the sign-off reports |

The tile's LEF is its abstract for placement in the cluster: the L
outline, pins and obstructions as the cluster flow uses them. The chip
team's notes are in `doc/integration.rst`: placement, pins and budgets,
clocks, scan chains, bumps, currents, the IR share and what each open row
means for them.

## Layout

Trees are under `rtl/` (Verilog), `tb/` (reference model, testbench and
simulation models), `constraints/` (SDC by level and mode), `flow/`
(floorplan, power grid, placement, clock tree, routing, views and checks,
per level), `signoff/` (sign-off configuration and pending items), `doc/`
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
coverage at both levels and mutants at the cluster, the bench's runs in
the four-state simulator with the busy check in every tile, the tile flow
through placement with its floorplan, constraint and supply checks, the
equivalence proof of the placed netlist, and the early sign-off of both
levels.
`make signoff` builds both levels to GDS from a clean checkout, runs the
sign-off command at each and then the project's own checks (scan shift,
four-state outputs after reset, BIST on the netlist, the hand-off views,
the targets above and the IR maps); it runs outside CI.
