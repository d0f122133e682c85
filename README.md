# Rukbat-CT convolution cluster

Rukbat-CT is the zero-skipping convolution cluster of an automotive vision
accelerator: eight hardened tiles and a thin top level in ASAP7 at
1.067 GHz. Each tile runs eight lanes that multiply only the nonzero INT8
activations of the zero-free brick format against a shared, double-buffered
weight brick, and the top broadcasts a 256-bit load stream into the tiles
and merges their results into a 256-bit result stream. Configuration and
memory BIST run over a daisy-chained register ring.

![Routed tile](doc/images/conv_tile.png)

The design is **not signed off**. The tile is routed and passes most of
sign-off; the top is placed with a first clock tree and is not routed yet.

## Status

Figures come from the runs named in the last column, which are rows of
`runs/runs.csv` with their commits; `runs/` has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, tile, both modes | 937 ps, 28 ps uncertainty, 5% OCV | +27.7 ps (sign-off, routed) | tile-route-2 |
| Hold at FF, tile | 8 ps uncertainty | +7.7 ps (sign-off, routed) | tile-route-2 |
| Setup at SS, top | as above | +109 ps placed, +3.9 ps after a first clock tree (not routed) | cluster placement record |
| Notch flops against tile port registers | within 20 ps at SS and FF | 96 ps SS, 101 ps FF: **open** | cluster placement record |
| Multiplier utilization, power-virus workload | at least 95% | 100.0% (bench `+test=workload`) | sign-off bench, cluster |
| Tile utilization over the L | 52% | 53.5% placed, 55.0% routed | tile-route-2 |
| Plain channels between tiles | at most 12 um | 4.3 um; spine 12.0 um | cluster placement record |
| SLVT share of cells | at most 32% | tile 11.9% routed; top 1.2% synthesized | tile-route-2, cluster-synth |
| Static IR drop at 1.25 x power-virus power | 3% per rail | not yet measured | |
| Tile DRC and LVS | no error | pass (sign-off) | tile-route-2 |
| Cells, tile / top | 48,000 / 28,000 ceilings | 35,781 / 26,633 synthesized | trial_synthesis.rst |

Open: the top's routing, GDS and sign-off; the boundary clock offset of
design review R11; IR drop at both levels (the tile's power run needs the
ring clock at its sign-off period); the tile's sign-off record and mutant
survivors at the cluster bench (25 of 30 caught, 26 needed). See
`signoff/pending` once the first whole runs have been recorded.

## Layout

Trees are under `rtl/` (Verilog), `tb/` (reference model, testbench and
simulation models), `constraints/` (SDC by level and mode), `flow/`
(floorplan, power grid, placement, clock tree, routing and checks, per
level), `signoff/` (sign-off configuration), `doc/` (specification,
interface, floorplans, design review), `runs/` (run table and records),
`tests/` (project checks and their cases) and `tools/` (how synthesis,
place and route, simulation and equivalence are invoked, with the tool
versions).

## Required tools

The flow needs the tools listed in `tools/README.rst` and the installed
`signoff` command, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off.

## Test command

    make ci

It runs what CI runs: the sign-off groups lock, design and bench at both
levels and mutants at the cluster, the tile flow through placement with its
floorplan, constraint and supply checks, the equivalence proof of the placed
netlist, and the early sign-off of both levels.
