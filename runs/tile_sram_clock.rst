Tile clock tree: where the SRAMs join it
========================================

The clock stage takes the twelve SRAMs' clock pins off ``core_clk`` before
the tree is built, so that the tree builder does not give them a macro tree
of their own, and hangs them on the register tree afterwards. Three ways of
hanging them were tried on one placement, each followed by setup repair at
SS and hold repair at FF (5 ps margin), with the tree bounded to 25 ps of
skew on M5 wire values.

Cause
-----

On the nearest leaf net itself, an SRAM's 25 fF clock pin and up to 30 um
of wire slowed the leaf, and the SRAM was clocked about 50 ps after the
flops that feed it::

   186.44         network latency ld_data_q[21]$_DFF_P_/CLK
          289.96 network latency gen_lane[0].u_act_sram.u_macro/clk

so the 50 ps hold of its inputs grew by as much.

Fix
---

Each SRAM gets a copy of its nearest leaf buffer, placed at its clock pin
and driving it alone, hung one level above that leaf (``sram_lead`` in
``flow/conv_tile/cts.tcl``). The SRAM is then clocked about one buffer ahead
of its flops, which eases its input hold and lengthens its read paths'
time. Its inputs keep over 120 ps of setup slack at SS::

   gen_lane[1].u_act_sram.u_macro/wd_in[18] (fakeram7_256x32) 1058.85  933.70  125.15 (MET)

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - WNS after repair (ps)
     - Hold buffers
     - Cells
   * - On the nearest leaf net
     - +18.3
     - 5,093
     - 44,084
   * - Own copy of the leaf buffer
     - +17.0
     - 4,721
     - 43,658
   * - Own copy, one level above the leaf
     - +16.0
     - 4,220
     - 43,127

Scan hops
---------

Most hold buffers were not at the SRAMs. Of the 4,251 hold cells in the
first routed layout, 3,314 drove a scan flop's ``SI``: the chains were
stitched before the tree, and about a third of their hops crossed from one
leaf to another with up to 25 ps of skew. The timer checks ``SI`` in the
functional mode too, and the shift mode needs the same hold anyway. The
clock stage now takes each chain leaf by leaf, in the order in which the
leaves first appear along it (``scan_restitch``), which leaves about 550
of the 10,562 hops between leaves.

.. list-table::
   :header-rows: 1

   * - Chains
     - Hold buffers in the clock stage
     - Cells after it
   * - As stitched after placement (tile-cts-sram-lead)
     - 4,220
     - 43,127
   * - Taken leaf by leaf (tile-route-2-cts)
     - 1,209
     - 40,601

The two rows come from two placements of one netlist, before and after the
banks were made to abut (see the routing record).
