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
       four-state outputs, BIST on the netlist 96 of 96, views of both
       levels, frozen lists and their case, SRAM pads, the tap check's bad
       list and the abstract case: pass, each bad case failing
   * - flat-pins-12
     - hold at FF on every new flop's pins and on the next flops' SI, in
       all eight tiles, both modes: 21.9 ps at the least, as in the tile
   * - ci-15
     - 12 of 12 checks on a fresh clone of 137878c in 15 min 36 s

Not run
-------

The starting configurations (``signoff/conv_tile.toml``,
``signoff/conv_cluster.toml``) ran only their lock item under the new
names. The cluster's frozen check cannot run while its layout
equals release 1.1's; ``make eco-1.2-cluster`` compares the two DEFs
byte for byte instead.
