Metal-only ECO of the tile (release 1.2)
========================================

Release 1.2 adds ``STATUS.SAT`` to release 1.1's routed tile with the spare
sets that 1.1 placed and nothing else: every cell, filler and tap keeps its
master and place. The stage (``flow/conv_tile/eco_metal.tcl``) reads the
change list ``eco/1_2/conv_tile.changes``, moves the pins it names, takes
off the wire that led to pins which left a net, and routes only the new
branches, on M2 to M5, with every other net held. This record covers the
runs that decided the change list. Timing figures are the stage's own
(extracted, ``final.txt``); the sign-off figures are in
``runs/release_1_2.rst``.

Finding the taps
----------------

The first netlist of the changed RTL (flag set in the requantizer's own
cycle) was simulated against 1.1's routed netlist on random register values
(``scripts/eco_taps.py``), and every routed net that carried a wanted
function was listed. Each clamp matched two nets. On products of random
length both looked the same, so the stage first took the earlier one of
each pair. A second simulation with products built as runs of ones, which
put the rounded value on the 127/128 boundary, showed that the earlier nets
(``_19622_``, ``_20053_``, ``_20247_``, ``_20689_``) carry only the bits
above the kept seven and miss the carry of the rounding add. The sign-off
equivalence check had failed on exactly that (``differs registers
spare_41_3``). The tap check now biases the products this way, and its bad
case (``make check-eco-taps-bad``) is that wrong tap on requantizer 1,
which the check fails.

Timing of the set term
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change list
     - Setup at SS (stage)
     - Worst path
   * - metal-12a
     - flag set from the clamps in their own cycle, three gates after the
       latest clamp
     - -56.2 ps
     - ``shift[2]`` through requantizer 2's clamp (1,008.7 ps) into the
       flag's D
   * - metal-12b
     - the latest clamp moved to the last gate, the reset through four
       gates
     - -52.5 ps
     - ``core_rst_n`` (840 ps at the clear term) through four and-or gates
   * - metal-12c
     - the reset and the latest clamp in the last gate
     - +12.2 ps
     - taps on the early clamp nets, which the boundary simulation then
       showed to be wrong
   * - metal-12d
     - the true clamps (997 ps for requantizers 0 and 2) registered in four
       spare flops on ``r_clk``; the flag set from them a cycle later
     - +22.8 ps (hold +8.5 ps)
     - a path of 1.1 into ``r_results[7]``; the clamp flops' D pins have
       83 to 201 ps

Two of the true clamps arrive at 997 ps, and the flag's D needs them by
about 1,076 ps, so no spare gate can stand between them and a flop. The
RTL therefore registers the four clamp conditions with the results, on the
results' own clock gate, and sets the flag from the registered conditions
and ``r_valid``. The flag is seen a cycle later, which no ring read can
tell apart.

Router markers
--------------

With the old wire kept, three markers were left in metal-12d's first try:
two on ``spare_47_low``, whose kept M2 wire ran within the end-of-line
spacing of the spare flop's SI and D pins (those pins have M2 shapes, and
had been on the tie net), and a minimum-area marker on ``_03408_``, where
the pruned branch left a 3 nm M3 jog between two vias. The chain link was
moved from ``r_results[13]``/``[10]`` to ``r_results[11]``/``[8]``, and a
tie net that keeps a marker is now routed again in full on M2 and M3, since
it carries no signal. The stage then ended with 0 markers; 43,761 nets keep
their wires exactly and the 36 touched nets lost 124 shapes and gained 252.

Clock branch and chain link
---------------------------

The flag's flop first stood in set 41 on ``clknet_leaf_164_core_clk``. Three
links were tried there with the stage, each judged by hold at FF on the
flop's SI and on the next flop's SI with the new stub:

.. list-table::
   :header-rows: 1

   * - Leaf and link
     - Hold at FF (SI in, SI out)
     - Result
   * - leaf 164, ``write_ptr[3]`` to ``write_ptr[2]``
     - 21.4 ps, 23.2 ps
     - taken for metal-12c
   * - leaf 166, ``write_ptr[7]`` to ``write_ptr[6]``
     - 20.5 ps, 20.6 ps
     - less margin
   * - leaf 164, ``write_ptr[2]`` to ``write_ptr[1]``
     - not timed
     - one router marker (an overlap of the new and old wire of ``_06031_``)

In metal-12d set 41's flop holds requantizer 2's clamp, so the flag moved
to set 34 beside the register bank, on ``clknet_leaf_128_core_clk`` (8
sinks, no port register), between ``items_left[3]`` and ``items_left[5]``
of lane 1. Every new flop and link, at FF in the tile:

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock
     - Hold of its SI, D, next SI
     - Setup of D at SS
   * - ``spare_34_3`` (flag)
     - ``clknet_leaf_128_core_clk``
     - 28.4, 42.4, 23.0 ps
     - 194.1 ps
   * - ``spare_46_3`` (clamp 0)
     - ``r_clk`` (``_10037_``)
     - 23.1, 86.2, 22.1 ps
     - 83.3 ps
   * - ``spare_47_3`` (clamp 1)
     - ``r_clk``
     - 34.1, 85.2, 29.6 ps
     - 201.1 ps
   * - ``spare_41_3`` (clamp 2)
     - ``r_clk``
     - 25.8, 82.5, 25.0 ps
     - 86.0 ps
   * - ``spare_40_3`` (clamp 3)
     - ``r_clk``
     - 21.9, 81.3, 30.0 ps
     - 132.4 ps

Flat, with the release 1.2 tile netlist and parasitics in all eight tiles
and the cluster's own parasitics (flat-pins-12, a query of the flat timing
setup at FF in both modes, run once and not kept as a script), the worst of
the eight tiles gives the same figures on every pin as the tile alone: SI
21.9 to 34.1 ps, the next flops' SI 22.1 to 30.0 ps, the flag's D 42.4 ps.
