Tile scan chains
================

The tile had scan flops from the floorplan on, each with its ``SI`` on its
own ``D`` net, and ``scan_out`` tied to 0 in the RTL. The stitch runs after
the first global placement (``scan_stitch`` in ``flow/lib/scan.tcl``). It
finds each clock's flops from its port through clock gates, orders them
along a serpentine through 3 um bands of rows and cuts the ``core_clk``
order into three chains. Each ``SI`` takes the ``QN`` of the flop before,
and the buffer that tied ``scan_out[c]`` low now takes the last ``QN``.
The three synchronizers' first stages are each followed by their second
stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops and inversions
   * - 0
     - ``core_clk``
     - 3,492
   * - 1
     - ``core_clk``
     - 3,492
   * - 2
     - ``core_clk``
     - 3,492
   * - 3
     - ``ring_clk``
     - 86

The electrical repair built a tree of buffers and inverters on
``scan_en`` once it was given ``-case_ports``; without it the enable,
held by case analysis, kept its 10,600 loads on one net.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - Without chains
     - +34.8
     - 0
     - 38,544
   * - With chains
     - +30.9
     - 0
     - 38,491

The floorplan check now traces the four chains::

   floorplan check: chain 0, 3492 flops on core_clk
   floorplan check: chain 3, 86 flops on ring_clk
   floorplan check: pass scan_chains

and its bad case, with one ``SI`` cut open, fails on it::

   floorplan check: FAIL scan_chains: chain 3 breaks after u_ring_node.ready$_SDFF_PP0_ (0 successors); 52 scan flops in no chain

Not checked yet: a shift simulation through the chains.
