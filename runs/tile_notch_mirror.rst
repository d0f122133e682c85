Tile notch at the south-west corner
===================================

Cause
-----

The cluster places its right column of tiles as drawn (R0) and mirrors the
left column (MY), with every notch facing the spine and the south edge. The
tile was drawn with its notch at the south-east corner, so a tile placed R0
in the right column would have turned its notch to the cluster's east edge.

Fix
---

The floorplan now counts x from the outer edge, away from the notch, and
one setting (``notch_corner``) puts the notch at the south-west corner or,
for a mirrored drawing, the south-east one. The banks, the weight and psum
banks at the reflex corner, the pins on the notch's two edges, the rows
beside the notch and the power grid's reflex-corner straps all follow it.
Rows beside the notch now start at its east edge, rounded up to the site
grid (40.014 um). The floorplan check and its bad case expect the
south-west notch.

Result
------

Both floorplans were placed from one netlist (10,329 flops) with five seeds
of the global placer. A mirror does not place the same, since rows, tracks
and the placer's start are not symmetric, but the spread is the same:

.. list-table::
   :header-rows: 1

   * - Seed
     - South-east notch, WNS (ps)
     - South-west notch, WNS (ps)
   * - 1
     - -32.6
     - -62.1
   * - 2
     - -34.4
     - -22.4
   * - 3
     - -31.0
     - -36.0
   * - 4
     - -50.6
     - -45.6
   * - 5
     - -72.6
     - -31.7

The worst path is the same in both: a psum bank's read data through the
24-bit add into ``u_output.u_psum.w_sums_q[71]``::

   239.80  239.80 ^ u_ps_sram1.u_macro/rd_out[1] (fakeram_256x64)
   ...
   938.41 ^ u_output.u_psum.w_sums_q[71]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -62.05   slack (VIOLATED)

Seed 2 is kept. The check passes all 18 items on the mirrored tile, and the
bad case fails on exactly its five planted items. A later netlist, after
changes to the psum store, placed at +34.8 ps with the same floorplan.
