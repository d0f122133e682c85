# Rukbat-CT convolution cluster

Rukbat-CT is the zero-skipping convolution cluster of an automotive vision
accelerator: eight hardened tiles and a thin top level in ASAP7 at
1.067 GHz. Each tile runs eight lanes that multiply only the nonzero INT8
activations of the zero-free brick format against a shared, double-buffered
weight brick, and the top broadcasts a 256-bit load stream into the tiles
and merges their results into a 256-bit result stream. Configuration and
memory BIST run over a daisy-chained register ring.

![Cluster](doc/images/conv_cluster.png)

The design is **not signed off**. The tile signs off whole
(`SIGNOFF PASS`, 27 checks) on its final outline, 156.006 x 194.67 um with
a 40 x 70 um notch. The top reaches a GDS through the scripted flow, and
its static IR drop, summed with the tile's, is within the limit, but its
detailed routing is not closed: the pockets beside the spine, where the
load and merge stages sit, do not have the routing that their wiring needs.
The RTL is frozen at 859c7a8 (`runs/rtl_freeze.rst`).

## Status

Figures come from the runs named in the last column: rows of
`runs/runs.csv` (each with its commit) and the records beside it. The
sign-off figures of each level are in `runs/signoff.csv` (the tile's from
tile-signoff-4 at 6100599, the cluster's from cluster-signoff-2 at
ea56015, its IR from cluster-ir-2 at c037a6e).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, tile, both modes | 937 ps, 28 ps uncertainty, 5% OCV | +23.0 ps, sign-off | tile-signoff-3, tile-signoff-4 |
| Hold at SS and FF, tile | 8 ps uncertainty | +9.2 ps, sign-off | tile-signoff-3, tile-signoff-4 |
| Setup and hold, top | as above | **open**: setup -95.4 ps (10 endpoints) and hold -34.1 ps at FF (17 endpoints, scan inputs into tile 0) in sign-off, on a layout with 96,151 router markers; -368.2 ps on the flow's global routes | cluster-signoff-2, cluster-route-3 |
| Notch flops against tile port registers (review R11) | within 20 ps at SS and FF | 19.7 ps SS and 19.6 ps FF after the clock tree; 37.5 ps on the global routes: **open** | cluster-route-3 |
| Multiplier utilization, power-virus workload | at least 95% | 100.0% | bench `+test=workload`, tile-signoff-3 |
| Tile utilization over the L | 52% | 51.9% routed, 50.5% placed | tile-route-5, `make target-utilization` |
| Plain channels between tiles | at most 12 um | 4.32 um; the spine 11.784 um | `make target-channels` on the placed top of cluster-route-3 |
| SLVT share of cells | at most 32% | tile 10.9%, top 6.1% | `make target-slvt` on tile-route-5 and cluster-route-3 |
| Static IR drop at 1.25 x power-virus power | 3% per rail | 2.085% VDD and 1.798% VSS for both levels summed: tile 0.659% / 0.537% at the virus power (share 0.8%), cluster 1.009% / 0.902% (share 1.6%, 681.9 mW with the tiles); the cluster's figure is on its unfinished layout and lumps each tile's current at one point | tile-signoff-4, cluster-ir-2, `make target-ir-sum` |
| Tile DRC, LVS, crossings, equivalence, gate simulation, mutants, coverage | sign-off | pass (antennas N/A: the kit has no rules); coverage 100% lines and branches | tile-signoff-3 |
| Top: equivalence, RTL, gate simulation, bench, crossings, coverage, mutants | sign-off | pass; coverage 100% lines and branches; mutants 29 of 30, 20 of 20 in control, the survivor equivalent | cluster-signoff-2 |
| Top: routing, LVS, electrical, drc | sign-off | **open**: 96,147 router markers, 676 shorts, 2 opens, 5 untapped n-wells in the spine column; drc fails 12 rules on the unfinished routing | cluster-route-4, cluster-signoff-2, cluster-drc-1 |
| Scan shift, four-state outputs, BIST on the netlist | own checks | pass at both levels: cluster chains of 32,569 / 32,695 / 32,638 / 810 flops; 96 of 96 SRAMs pass BIST | `make signoff` steps, `runs/rtl_freeze.rst` |
| Cells, tile / top | 48,000 / 28,000 ceilings | 35,903 / 26,633 synthesized | trial_synthesis.rst |

Open, in order of work: the top's pockets (more routing next to the spine;
a wider notch only added wire, so the next steps are the load and merge
stages' wide selects registered per notch side, an RTL change under the
freeze rules, and the tiles' pins nearer the spine), then the
top's timing, R11 on the routed tree (22.8 ps at FF in the flat timing of
the placed top), flat timing on routed data, the top's IR on a closed
layout, and drc at the top once it is routed. Two rows are the sign-off command's: it reads
each tile as its bounding box, so the notch cells count as overlaps
(`scripts/check_notch_cells.tcl` stands in and passes).
`signoff/pending` lists every failing sign-off item with its figure;
`runs/cluster_pockets.rst` says what was tried on the pockets and what each
try gave.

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
