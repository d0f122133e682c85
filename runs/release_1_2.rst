Release 1.2
===========

Release 1.2 adds ``STATUS.SAT`` to every tile by a metal-only ECO on
release 1.1's routed tile, draws the tile's SRAM pads on the M4 grid, keeps
release 1.1's cluster layout with the new tile views, and puts both ECOs
into the form of a frozen design with patches (``runs/eco_form.rst``). The
release is commit c270952.

Step by step
------------

The metal-only stage was built up over four trials (``runs/tile_metal_eco.rst``).
Setup into the flag's D missed by 56.2 and 52.5 ps while the flag was set
from the clamps in their own cycle, a third change list met timing on taps
that missed the rounding carry, and the fourth registered the clamps in
spare flops (metal-12d).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - tile-signoff-12a
     - metal-12c: equivalence and the RTL check failed on the unpaired flag
       register (``differs registers spare_41_3`` once paired); the bench
       and gate simulation failed on the registers test of the 1.1 bench
   * - tile-signoff-12b
     - metal-12d: 28 passed; the frozen check failed on four spare flops
       that its exception list lacked
   * - tile-record-12
     - ``SIGNOFF PASS conv_tile_eco_1_2: 29 passed`` (record not
       applicable in a recording run): setup +35.2 ps, hold +6.0 ps, IR
       0.617% / 0.574%, 82.13 mW; frozen check with ``base_layers`` kept and
       the five spare flops as its exceptions; equivalence with each new
       register named as its spare flop; mutants 28 of 30, coverage 100%
   * - cluster-record-12
     - 26 passed; frozen in error ('frozen.start is the final layout
       itself', now a 'tool:' row); levels failed because the run's build
       held a tile GDS that no tile run had judged, so its power left the
       tiles out (18.98 mW); placement and macros open on their 'tool:'
       rows; setup +36.7 ps, hold +8.5 ps, mutants 29 of 30
   * - cluster-power-12
     - ``--only levels,power,ir --record`` with the judged tile GDS: levels
       pass, 676.00 mW, IR 1.151% / 1.261%; the power row of
       ``runs/signoff.csv`` renewed
   * - targets-12
     - flat timing setup +17.1 ps at SS and hold +8.5 ps at FF in both
       modes, R11 15.7 ps at SS and FF, utilization 52.0%, channels
       4.32 / 11.784 um, SLVT 10.2% / 0.2%; IR sum 2.210% / 2.294% against
       3%
   * - own checks on the integration build
     - scan shift of both levels (the five spare flops in chains 0 to 2),
       four-state outputs of the cluster RTL and of the tile netlist inside
       it (the cluster netlist's own outputs were not judged until
       xcheck-cluster-13), BIST on the netlist 96 of 96, views of both
       levels, frozen lists and their case, SRAM pads, the tap check's bad
       list and the abstract case: pass, each bad case failing
   * - flat-pins-12
     - hold at FF on every new flop's pins and on the next flops' SI, in
       all eight tiles, both modes: 21.9 ps at the least, as in the tile
   * - ci-15
     - 12 of 12 checks on a fresh clone of 137878c in 15 min 36 s

From a clean checkout
---------------------

signoff-clean-12 ran ``make signoff`` in a fresh clone of aa129a6 (whose
design files, scripts and configurations are c270952's; aa129a6 changed
only records), on a machine whose build cache was empty, with signoff
1.6d. Four invocations in the same clone:

- The first rebuilt every release from nothing in 941 s, with all six final
  DEFs equal to ``runs/releases.sha256``, and was stopped during the tile's
  sign-off: the clone had no lock file beside it, so the command's lock
  check read not applicable.
- The second was stopped for the same cause, after the tile's sign-off had
  passed with the lock not applicable, since the lock file had been put
  where the command does not look.
- The third ran with the lock present. The tile passed (30 passed, lock
  included); the cluster's sign-off was killed by the kernel's
  out-of-memory killer after 641 s (30 GB resident), because a record run
  of the starting tile configuration had been started beside it, and the
  three steps that read its reports failed for want of them.
- The fourth ran alone and passed all 13 steps in 65 min 36 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - releases (``make check-releases``)
     - 6 s (941 s from nothing in the first invocation)
     - six final DEFs equal to ``runs/releases.sha256``
   * - release-checks
     - 24 s
     - the tap check's bad change list, the SRAM pads and their bad cases,
       the abstract's bad case: each bad case fails, as it must
   * - tile-signoff
     - 1035 s
     - ``SIGNOFF PASS conv_tile_eco_1_2: 30 passed``: setup +35.2 ps,
       hold +6.0 ps, 82.13 mW, IR 0.617% / 0.574%, mutants 28 of 30,
       frozen 7 of 7 (``base_layers`` kept; cells added, removed, resized
       and moved 0; 38 nets rerouted; the five spare flops as the clock
       tree's exceptions), record 23 of 23 within 2% of ``runs/signoff.csv``
   * - cluster-signoff (beside the next six steps)
     - 2765 s
     - ``SIGNOFF OPEN conv_cluster_eco_1_2: 28 passed; open: frozen,
       placement, macros``, the three 'tool:' rows: frozen ('frozen.start is
       the final layout itself'), placement (37 overlaps, 20,434 notch-row
       cells read as off rows), macros (118,316 overlaps); levels pass with
       the tile's run; setup +36.7 ps, hold +8.5 ps, 676.00 mW, IR 1.151% /
       1.261%, drc 0, mutants 29 of 30, record 23 of 23
   * - frozen-lists, scan-tile, scan-cluster, xcheck, bist-netlist, views
     - 7, 16, 54, 43, 108, 8 s
     - pass, each with its bad case failing
   * - targets
     - 92 s
     - flat timing pass in both modes (setup +17.1 ps at SS, hold +8.5 ps
       at FF), R11 15.7 ps at SS and FF, utilization 52.0%, channels 4.32 /
       11.784 um, SLVT 10.2% / 0.2%, IR sum 2.210% / 2.294% at 1.25 times
       the virus power against 3%; each bad case fails
   * - drc-pads, ir-maps
     - 4, 10 s
     - pass

The starting configurations then ran once each as records in the same
clone, each alone: ``signoff/conv_tile.toml`` (release 1.0's tile) gave
``SIGNOFF PASS conv_tile: 28 passed`` in 26 min 6 s (start-tile-record:
setup +34.7 ps, hold +5.9 ps, 82.11 mW, IR 0.616%, mutants 28 of 30), and
``signoff/conv_cluster.toml`` (the base) gave
``SIGNOFF OPEN conv_cluster: 26 passed; open: placement, macros, drc`` in
43 min 32 s (start-cluster-record: setup +35.5 ps, hold +8.5 ps,
675.81 mW, IR 1.261%, mutants 29 of 30; drc open on its listed row, the
11,433 M4.W.3 markers of release 1.0's SRAM pads)
(start-cluster-record). Their rows are in ``runs/signoff.csv``.

CI on a fresh clone of aa129a6 with CI=true and an empty HOME passed 12 of
12 checks in 14 min 17 s (ci-16), beside the tile's sign-off of the third
invocation, and on a fresh clone of 922b35e, which adds only these records,
in 14 min 38 s, alone (ci-17).

Sign-off excerpts of signoff-clean-12
-------------------------------------

The tile (``build/signoff_tile-signoff.log``, status lines only; notes
and figures left out)::

   signoff 1.6d: conv_tile_eco_1_2 (block, asap7); logs in build/signoff/conv_tile_eco_1_2
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  parasitics   3 of 3 items passed, 115 s
   PASS  electrical   13 of 13 items passed, 116 s
   PASS  frozen       7 of 7 items passed, 120 s
   PASS  slack        36 of 36 items passed, 121 s
   PASS  corners      11 of 11 items passed, 125 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  lvs          7 of 7 items passed, 202 s
   PASS  crossings    6 of 6 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 329 s
   PASS  constrained  19 of 19 items passed, 523 s
   PASS  clocks       16 of 16 items passed, 523 s
   PASS  exceptions   3 of 3 items passed, 523 s
   PASS  sdc          21 of 21 items passed, 523 s
   PASS  bench        16 of 16 items passed, 657 s
   PASS  rtl          7 of 7 items passed, 710 s
   PASS  routing      6 of 6 items passed, 713 s
   PASS  macros       15 of 15 items passed, 724 s
   PASS  gatesim      24 of 24 items passed, 814 s
   PASS  drc          3 of 3 items passed, 839 s
   PASS  power        4 of 4 items passed, 883 s
   PASS  mutants      2 of 2 items passed, 936 s
   PASS  ir           2 of 2 items passed, 1029 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS conv_tile_eco_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The cluster (``build/signoff_cluster-signoff.log``, status lines only; the
open items, whose reasons are the 'tool:' rows above, notes and figures left out)::

   signoff 1.6d: conv_cluster_eco_1_2 (block, asap7); logs in build/signoff/conv_cluster_eco_1_2
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   OPEN  frozen       0 of 1 items passed, 9 s
   N/A   antenna      the kit has no antenna rules
   OPEN  placement    3 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  crossings    5 of 5 items passed, 177 s
   PASS  parasitics   3 of 3 items passed, 297 s
   OPEN  macros       6 of 7 items passed, 354 s
   PASS  rtl          6 of 6 items passed, 358 s
   PASS  electrical   13 of 13 items passed, 358 s
   PASS  coverage     3 of 3 items passed, 379 s
   PASS  slack        36 of 36 items passed, 380 s
   PASS  corners      11 of 11 items passed, 381 s
   PASS  bench        16 of 16 items passed, 489 s
   PASS  power        4 of 4 items passed, 592 s
   PASS  exceptions   3 of 3 items passed, 681 s
   PASS  constrained  19 of 19 items passed, 681 s
   PASS  clocks       16 of 16 items passed, 681 s
   PASS  sdc          21 of 21 items passed, 682 s
   PASS  gatesim      24 of 24 items passed, 700 s
   PASS  ir           2 of 2 items passed, 837 s
   PASS  lvs          7 of 7 items passed, 871 s
   PASS  routing      5 of 5 items passed, 1057 s
   PASS  mutants      2 of 2 items passed, 1817 s
   PASS  drc          3 of 3 items passed, 2758 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN conv_cluster_eco_1_2 (not signed off): 28 passed; open: frozen, placement, macros; not applicable: antenna, rebuilt, faults

Not run
-------

The cluster's frozen check cannot run while its layout
equals release 1.1's; ``make eco-1.2-cluster`` compares the two DEFs
byte for byte instead.
