Tile routing: banks a few nanometres apart
==========================================

The first detailed route of the mirrored tile closed all but 12 markers::

   Violations left: 3 Metal Spacing on M1, 3 Metal Spacing on M2, 3 Metal Spacing on M3, 3 Metal Spacing on M4.
   [WARNING DRT-9910] 12 violations are left after 7 rounds; this layout does not close.

All twelve lay between two macros::

   violation type: Metal Spacing
       srcs: inst:gen_lane\[1\].u_act_sram.u_macro inst:gen_lane\[2\].u_act_sram.u_macro
       bbox = (106.0060, 0.0000) - (106.0120, 42.0000) on Layer M1

Cause
-----

The odd lane's bank was snapped to the site grid, which left 6 nm between
neighbouring lane pairs, and lane 3's bank stood 2 nm from weight bank 0.
The fakerams' obstructions cover M1 to M4, so each gap broke the spacing
rule on four layers. The same gaps were in the south-east floorplan.

Global routing also warned 521 times that VSS had wires outside the die
(GRT-0041): the rails on the south and north row lines lie half outside,
and the M5 stripes reached 23 nm past the die to meet them.

Fix
---

The banks now abut exactly, and the rows on the outermost row lines are
removed once the macros are placed, so the grid stays inside the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Router markers
     - GRT-0041 warnings
     - WNS at global route (ps)
   * - Banks apart
     - 12
     - 521
     - +10.9
   * - Banks abutting, outer rows removed
     - 0
     - 0
     - +12.1
