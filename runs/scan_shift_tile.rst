Tile scan shift simulation
==========================

The four chains of the routed tile netlist were shifted in the simulator
(``make scan-sim-tile``). Cells come from the kit's typical Liberty of the
three Vt flavours, so every flop updates after the clock tree has settled
and buffers in the tree cause no zero-delay races. The clock gates and
SRAMs use the testbench's own models. ``scan_en`` is held at 1, both resets
are held asserted, every other input floats, and both clocks run at
100 MHz.

Each chain takes a single one, 64 zeros and a random word 64 bits longer
than the chain. Its ``scan_out`` is compared on
every edge once the chain is full, with the bit inverted once for every
flop it passes. The lengths, inversion counts and clocks come from the
chain file that the stitch wrote.

The netlist was the routed tile in the build (41,515 standard cells and
12 SRAMs, as run tile-route-2). The run took 5 to 16 s::

   chain 0 on core_clk: 3492 flops, 3492 inversions, 3621 bits shifted, first one out at edge 3492, 0 mismatches
   chain 1 on core_clk: 3492 flops, 3492 inversions, 3621 bits shifted, first one out at edge 3492, 0 mismatches
   chain 2 on core_clk: 3492 flops, 3492 inversions, 3621 bits shifted, first one out at edge 3492, 0 mismatches
   chain 3 on ring_clk: 86 flops, 86 inversions, 215 bits shifted, first one out at edge 86, 0 mismatches
   SCAN PASS

The first version followed the one with a run of zeros as long as the
chain. That added nothing to the check and would have made the cluster's
chains of about 28,000 flops take half as long again, so the run of zeros
is now 64 bits.

Bad case
--------

``make scan-sim-tile-broken`` runs the same bench on a copy of the netlist
(``tests/cases/scan_broken/generate.tcl``) in which the middle flop of
chain 1 is bypassed and the middle flop of chain 3 takes a constant 0 on
``SI``. The target passes only when exactly those two chains fail::

   chain 1 on core_clk: 3492 flops, 3492 inversions, 3621 bits shifted, first one out at edge 3492, 1810 mismatches
   SCAN FAIL chain 1
   chain 3 on ring_clk: 86 flops, 86 inversions, 215 bits shifted, first one out at edge 43, 142 mismatches
   SCAN FAIL chain 3
   scan check failed the broken chains 1 and 3, as it must

Not checked
-----------

The shift runs without delays, so it shows connectivity and order, not
hold at the shift clock, which the sign-off timing covers in the shift
mode. Capture is not simulated. The cluster's chains wait for its routed
netlist and chain file, and ``make scan-sim-cluster`` fails until both
exist. It expects chain *c* to hold chain *c* of all eight tiles and then
the top's own flops that the cluster's chain file lists.
