# Rukbat-CT convolution cluster

Rukbat-CT is the zero-skipping convolution cluster of an automotive vision
accelerator: eight hardened tiles and a thin top level in ASAP7 at
1.067 GHz. Each tile runs eight lanes that multiply only the nonzero INT8
activations of the zero-free brick format against a shared, double-buffered
weight brick, and the top broadcasts a 256-bit load stream into the tiles
and merges their results into a 256-bit result stream. Configuration and
memory BIST run over a daisy-chained register ring.

![Cluster](doc/images/conv_cluster.png)

The design is **not signed off**. The tile is routed and passed 26 of its
27 sign-off checks; the one it missed, static IR drop, now meets its share
on a widened grid, but the whole tile run has not been repeated on it. The top is placed with its
clock tree, but its detailed routing is not closed. The RTL is not frozen
yet.

## Status

Figures come from the runs named in the last column: rows of
`runs/runs.csv` (each with its commit) and the records beside it. The
tile's sign-off figures are in `runs/signoff.csv` (commit 675d8d1).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, tile, both modes | 937 ps, 28 ps uncertainty, 5% OCV | +22.3 ps, sign-off on the routed tile | tile-route-3 |
| Hold at FF, tile | 8 ps uncertainty | +8.1 ps, sign-off | tile-route-3 |
| Setup and hold, top | as above | +15.9 ps and +8.9 ps in sign-off, but on routes that are not closed (36,705 router markers) | cluster-signoff-1 |
| Notch flops against tile port registers (review R11) | within 20 ps at SS and FF | 8.3 ps SS and 10.1 ps FF after the clock tree; 23.3 and 25.6 ps on the global routes: **open** | cluster-cts-3, cluster-grt-3 |
| Multiplier utilization, power-virus workload | at least 95% | 100.0% | bench `+test=workload`, sign-off of both levels |
| Tile utilization over the L | 52% | 53.4% placed, 54.6% routed | targets_first.rst |
| Plain channels between tiles | at most 12 um | 4.3 um; the spine 11.8 um | targets_first.rst |
| SLVT share of cells | at most 32% | tile 13.9%; top 2.5% at the clock tree | targets_first.rst |
| Static IR drop at 1.25 x power-virus power | 3% per rail | tile alone 0.72% VDD and 0.54% VSS at the virus power, within its 0.8% share, on the widened grid (1.14% and 0.86% before); the top not measured, so the sum is **open** | tile-ir-2, tile-ir-1 |
| Tile DRC, LVS, crossings, equivalence, gate simulation, mutants, coverage | sign-off | pass (antennas N/A: the kit has no rules) | tile-route-3 |
| Cells, tile / top | 48,000 / 28,000 ceilings | 35,903 / 26,633 synthesized | trial_synthesis.rst |

Open, in order of work: the top's detailed routing (shorts at the notch pin
edges and gaps in the tile abstract), the empty notch rows that leave
n-wells without taps, port buffers at the top, R11 on the routed top tree,
flat timing across both levels on routed data, the top's power and IR, drc
at the top, and the tile's whole sign-off and hand-off views on its new grid.
`signoff/pending` lists every failing sign-off item with its figure;
the two rows that start with 'tool:' are notch cells that sign-off reads as
overlapping the tiles' bounding boxes, which `scripts/check_notch_cells.tcl`
checks against the real L outlines instead.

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

It runs what CI runs: the sign-off groups lock, design and bench at both
levels and mutants at the cluster, the tile flow through placement with its
floorplan, constraint and supply checks, the equivalence proof of the placed
netlist, and the early sign-off of both levels. `make signoff` builds both
levels to GDS from a clean checkout, runs the sign-off command at each and
then the project's own checks (scan shift, four-state outputs after reset,
BIST on the netlist, and the targets above); it runs outside CI.
