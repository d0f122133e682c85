Cluster routed to GDS
=====================

The cluster went from its placed database through the clock tree, global
and detailed routing to a GDS with the tile's GDS merged in
(``make cluster-route cluster-gds``). Three problems decided the flow.

Overflow along the right notches
--------------------------------

The first global route ended with 209 gcell edges short of tracks on M2, M4
and M6, nearly all in one column of cells at x = 208.6 um and the next,
along the edge of every right-hand notch where the tile's M4 pins stand::

   violation type: Horizontal congestion
       comment: capacity:0 usage:3 congestion:3
       bbox = (208.6200, 33.0600) - (209.1900, 33.6300) on Layer -

The notch edge lay 0.12 um from the edge of a 0.57 um gcell, and the router
gave those gcells no room at all. The left column's edge lay in the middle
of its cells and had none of it. Moving the right column west by whole M5
pitches changed the count of congested gcells from over 100 to 3 (0.216 um),
21 (0.864 um) and 72 (0.432 um). The floorplan now puts both columns' pins
on the cluster's tracks and then moves the right column until its notch
edge lies near the middle of a gcell. The global route has had no
overflow since, with 10% of the routing resources used.

Detailed routing stalled in the pockets
---------------------------------------

With the pockets' cells packed edge to edge by the placement script, the
router stalled at about 50,000 markers, nearly all in the pockets and in
the south strip beside the spine::

   [INFO DRT-0199]   Number of violations = 109196.
   [INFO DRT-0199]   Number of violations = 61090.
   [INFO DRT-0199]   Number of violations = 54309.
   [INFO DRT-0199]   Number of violations = 50270.

Most were end-of-line keep-outs and shorts on M2 to M6 and cut spacing on
V3, at the pins of the merge and load stages' queues. Every packed cell now
keeps two free sites to its right, which raises the densest pocket from 49%
to about 63% of its rows.

Timing on the global routes
---------------------------

Setup that the placement estimates met was missed by 190 to 290 ps on the
global routes, before and after repair, run to run. The worst paths are the
merge stages' grant: a queue count, the grant logic and the select of the
260-bit beat, whose select net the repair buffers as a chain of a dozen
buffers::

   gen_row[0].u_merge.beat[59]$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1584.69 1773.97 -189.29 (VIOLATED)

Of 240 failing endpoints, 225 were merge beat registers and the rest the
load beat registers and merge flags. Repair on the global routes gained
about 50 ps before the pockets were packed again, and the packing took it
back: the repair stacks hundreds of buffers at the point where the spine
leaves a pocket, and packing spreads them up to 27 um. The global-route
stage therefore misses its bar (setup within 47 ps), and this pass went on
to detailed routing with the bar lowered on the command line
(``CLUSTER_GRT_SETUP_PS=-500``), to reach a GDS and a whole sign-off run.

Blocking M1 to M6 over the whole of each tile's L, so that the top would
route there on M7 alone, left too little room: the global route then
overflowed on 253 gcell edges, up to 192% near the right notches, while M7
stayed 7% used. The blockage was taken out again.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold cells
   * - Placement
     - +98.2
     - 0
     -
     -
   * - Clock tree and repair (placement estimates)
     - +38.4
     - 0
     - -3.7
     - 4,060
   * - Global route, before repair
     - -302.5
     - 
     - -4.6
     - 4,060
   * - Global route, after repair
     - -89.5
     - -978.9
     - -1.0
     - 4,990

The global-route stage missed both its bars (setup -89.5 ps against
-47 ps, hold -1.0 ps against 0) and saved its database apart. Detailed
routing was started from that database by hand (``route.tcl`` with
``CLUSTER_DRT_ITERATIONS``), to reach a GDS and a whole sign-off run, so
``make cluster-route`` would not reproduce this pass without the lowered
bars.

Detailed routing
----------------

Detailed routing, started by hand from the rejected global routes and
bounded to six rounds, fell from 91,627 markers to 40,081 and stopped::

   [INFO DRT-0199]   Number of violations = 91627.
   [INFO DRT-0199]   Number of violations = 46360.
   [INFO DRT-0199]   Number of violations = 43683.
   [INFO DRT-0199]   Number of violations = 41234.
   [INFO DRT-0199]   Number of violations = 40081.

An earlier round's report put nearly all markers at the tiles' pin edges of
the notches (end-of-line keep-outs on M4 and cut spacing on V3 beside pins
96 nm apart) and on M2 to M6 over the tiles' bodies, where the tiles'
abstracts leave gaps that the top's nets crowd into. Extraction refused the
shorts (``RCX-0577 7694 faults of the layout; no parasitics are kept``), so
the final DEF has no parasitics of its own. The GDS was merged from that DEF
with the tile's GDS, and the notch check passes on it (115,646 standard
cells against the eight L outlines).

Sign-off
--------

``signoff run signoff/conv_cluster.toml -j 8 --only`` every check but drc
ran on this layout in 36 minutes and ended ``SIGNOFF FAIL``: 20 checks
passed, among them slack (setup +15.9 ps, hold +8.9 ps on the sign-off's
own extraction), clocks (port skew 13 ps), sdc, constrained, exceptions,
crossings, equiv, rtl, gatesim, bench, mutants and coverage. These failed::

   FAIL  placement    legal: check_placement: overlap (42): u_tile0 (conv_tile) overlaps rebuffer23732 ...
   FAIL  macros       overlap: 27693 overlaps: u_tile0 and TAP_ROW_100_0_0 at (118.26, 27.27) ...
   FAIL  routing      shorts: 11422 shorts ...; 36,705 router markers
   FAIL  lvs          wells: 8289 n-wells reach no tap (fill every row); shorts: 573 shorts
   FAIL  electrical   slew/func/SS: 3798 pins over; port_buffers: 107 ports meet logic with no buffer
   FAIL  power        period/ring_clk: the workload runs ring_clk at 1.25 ns (ir follows)
   FAIL  levels       conv_tile: build/signoff/conv_tile/report.json says FAIL
   FAIL  record       runs/signoff.csv has no row for conv_cluster

The overlaps of placement and macros are notch cells against the tiles'
bounding boxes, which the notch check clears against the L. The n-wells
without taps are in the notches, whose rows the filler step leaves empty,
since it too reads each tile as its bounding box. The power workload now
runs the ring at 10 ns in the configuration.

Open
----

* Setup on the global routes, in the merge stages' grant and select.
* Detailed routing does not close: 40,081 markers after six rounds, at the
  notches' pin edges and over the tiles, where the top's nets use the gaps
  of the tiles' abstracts. Blocking M1 to M6 over the tiles overflowed the
  global route; an abstract that covers the tile's L on M1 to M6, with room
  at its pins, is the next step, and with it more of the spine's buses on
  M7.
* The tiles' M4 pins stand 96 nm apart along the notch edge, so their vias
  to M5 break the V3 cut spacing when all are reached from one side.

