Cluster pockets against a solid tile abstract
=============================================

The first routed cluster (cluster_first_route.rst) stalled at 40,081 router
markers, most of them over the tiles, where the tile's written abstract left
gaps between grown copies of its shapes and the top's router squeezed its
wires in. The tile's abstract is now solid on M1 to M5 over the L, with a
window at each pin, and the tile keeps its own wires out of those windows
(floorplan.rst, Keep-out). This record follows what the solid abstract did
to the top and what was changed for it. Every probe below is a global route
of the clock-tree database with three rounds of congestion repair, run by
hand on the committed flow of its day; the flow's own global route runs 50
rounds.

Spine repair buffers
--------------------

With the tiles solid on M1 to M6, the first global route of the flow still
had 11,451 overflowing gcell edges after eleven rounds, nearly all of them
horizontal edges of capacity 0 inside the tiles, beside the spine. The nets
on those edges were driven by slew-repair buffers standing in the spine
between two pockets::

   load_slew4856 BUFx4_ASAP7_75t_R Y 166.374 152.82   (spine, between pockets 0 and 1)
   _36915_ INVx1_ASAP7_75t_R A 177.174 56.97            (pocket 0)

The spine between pockets 0 and 1 held 1,848 cells: 1,000 taps, 790 slew
buffers and 45 timing repair buffers. About 590 nets cross that gap, and
the spine's M3, M5 and M7 tracks could not carry them and the buffers' own
wires: the router left the spine sideways into the tiles, where there is
no east-west layer. Hard placement blockages now keep every cell but the
clock trunk off the spine between pockets, and signal wires are priced on
M5 before global routing instead of the kit's M2-like default, which is 1.7
times as resistive. Pushed into the pockets, the trunk had put the notch
flops up to 26 ps from the tiles' port registers; the clock tree now lifts
the blockages while it places the trunk (13.2 ps at SS and 16.8 ps at FF
after the tree).

East-west tracks in the pockets
-------------------------------

The overflow did not go away with the buffers: the pockets themselves were
short of east-west tracks. Every load bit runs from the stage near the spine
to a pin on the notch's north edge up to 40 um away on each side, and every
result bit from the notch's inner edge back to the spine.

.. list-table::
   :header-rows: 1

   * - Probe (three rounds)
     - Gcell edges short
     - Tightest area
   * - Notch 40 um, tiles solid M1 to M6, spine blocked
     - 7,226
     - 356%
   * - Same, M6 taken out of the abstract entirely
     - 172, then 0 in the flow's rounds
     - 153%
   * - M6 left to the top in a 30 um band north of the notch only
     - 0 at the end
     - 165%
   * - Notch 70 um, tiles solid M1 to M6, trial placement at density 0.6
     - 26,968
     - 416%
   * - Same at density 0.3
     - 8,748
     - 379%
   * - Same, pin strips opened on the layers beside the pins
     - 9,276
     - 352%
   * - Notch 70 um, density 0.3, M6 as the tile wrote it
     - 401, then 1 in the flow's rounds
     - 197%

A tile that gave M6 up altogether did not route: on M2 to M5 the global
route of the tile overflowed in the channel beside the notch (372 nets
against 282 tracks). A tile that gave up M6 only in the band north of the
notch put its load queue's gated clock 54 ps apart within one queue, and
three rounds of hold repair on the global routes went from -20 ps to -41 ps
as each round's buffers moved the clock cells. Both were dropped. The
trial placement at a density of 0.6 packed each pocket's logic into a
third of its rows (picture of pocket 2 taken from the clock-tree DEF); at
0.3 it fills the pocket evenly.

The committed flow keeps the notch at 70 um, the trial placement at 0.3,
and the abstract solid on M1 to M5 with M6 as the tile wrote it.

Global route and detailed routing
---------------------------------

On that flow the global route converged to one overflowing edge, but the
tiles' M6 gaps and the pockets' rows do not give detailed routing what the
global router counts. The first detailed routing (eight rounds, bars of the
global-route stage lowered to reach it) ended at 70,599 markers, 95% of them
in the pockets, most between 140 and 190 um in x, next to the spine::

   [INFO DRT-0199]   Number of violations = 125025.
   [INFO DRT-0199]   Number of violations = 79752.
   [INFO DRT-0199]   Number of violations = 69099.
   [INFO DRT-0199]   Number of violations = 70599.

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
   * - End-of-line keep-out
     - 20,149
   * - Short
     - 19,117
   * - End-of-line spacing
     - 8,516
   * - Cut spacing
     - 6,971
   * - Metal spacing
     - 4,728

By layer: M4 29,102, M2 13,555, M6 10,487. A global route with the
capacity of each layer reduced to what detailed routing can use (M2 0.5,
M3 and M4 0.3, M5 and M6 0.2, M7 0.1) keeps 13,521 overflowing edges after
30 rounds, all inside the pockets within 20 um of the spine, in the upper
60% of each pocket. Two free sites on either side of every packed cell in
place of one changed nothing (14,688). The pockets' wiring does not fit
their area next to the spine: the load beat fans out to both tiles and the
next pocket from there, and the merge stage's 260-bit select comes back to
it from both notch edges.

Timing followed the routes: on the converged global route the worst setup
slack was -433.7 ps before repair and -161.6 ps after, on the load queue's
read select and the merge stage's grant and select, each a chain of a dozen
slew buffers across the pocket.

Holding the cells within 18 um of the spine to 25% density in the trial
placement, to give the routes there room, made it worse: 30,885 overflowing
edges in the global route with the layers' usable capacity, against 13,521.
The logic pushed away from the spine only lengthened its wires. It was not
kept.

The pass on the committed flow (56eb58a, with the route stage of ea56015)
reached the GDS with ``make cluster-gds cluster-image
CLUSTER_GRT_SETUP_PS=-500 CLUSTER_GRT_HOLD_PS=-100 CLUSTER_DRT_ITERATIONS=8``
(run cluster-route-3). The bars of the global-route stage were lowered on
the command line to reach it; with the flow's own bars the stage stops
there, as it must::

   grt: setup -368.2 ps and hold -0.2 ps on the global routes, against bars of -500.0 and -100.0 ps
   [WARNING DRT-9910] 96151 violations are left after 8 rounds; this call does not close the route.
   route: NO PARASITICS, extraction refused the layout: RCX-0577

96% of the markers lie in the pockets and the spine column (shorts 28,035,
end-of-line keep-outs 28,005; M4 34,394, M2 16,709, M6 13,219). The notch
offsets were 19.7 ps (SS) and 19.6 ps (FF) after the clock tree and 37.5 ps
on the global routes; the stage added 6,958 hold cells in all.

A wider notch
-------------

A probe with the notch 56 um wide and 70 um tall (tile 172.044 x 183.06 um,
routed with 0 markers, setup +19.3 ps and hold +7.8 ps at the router's own
timing; cluster die 358.236 x 765.99 um; notch offsets 10.3 and 11.6 ps
after the clock tree) made the global route with usable capacity worse,
not better: 45,420 overflowing edges after 30 rounds against 13,521. The
east-west wires grow with the notch's width, since the stages still sit by
the spine and the tiles' pins move away from it. Neither the tile nor the
flow was changed for it.

Track budget of the routed cluster
----------------------------------

Before changing anything more, each region of the layout of cluster-route-4
was set against its tracks (``flow/checks/track_budget.tcl`` on its
clock-tree database): the tracks of each layer across the region, less the
share that the grid's wires and the tiles' obstructions cover, against the
nets that cross the region. A net's need is its pins' bounding box clipped
to the region, a lower bound. Pocket 1 and the band above it:

.. list-table::
   :header-rows: 1

   * - Region
     - East-west tracks free, need
     - North-south tracks free, need
     - Nets, cells, pins
   * - Pocket within 20 um of the spine (51.8 x 70 um)
     - 4,249, 1,833 (43%)
     - 3,244, 734 (23%)
     - 8,713, 7,246, 39,068
   * - Left notch (40 x 70 um)
     - 4,255, 1,320 (31%)
     - 2,455, 487 (20%)
     - 5,097, 3,304, 20,143
   * - Spine in the pocket (11.8 x 70 um)
     - 4,249, 1,061 (25%)
     - 728, 406 (56%)
     - 3,999, 2,671, 12,887
   * - Right notch (40 x 70 um)
     - 4,256, 1,613 (38%)
     - 2,460, 501 (20%)
     - 5,764, 3,972, 23,422
   * - Band between pockets 1 and 2 (40 x 129 um)
     - 3,410, 433 (13%)
     - 1,216, 578 (48%): M7 608 of 625, M3 353, M5 255
     - 1,745, 537, 2,277

No cut line was short of tracks: the pockets failed on their pins, not on
the wires through them. The 20 um beside the spine held 11.7 pins per um2,
twice the tile's density, and 40% of its cells were repair buffers. Traced
to their drivers, the 4,009 slew buffers of pocket 1 were the scan enable's
(about 1,200 a pocket, 5,607 over the die, a tree of 37 levels), the load
beat's fork into both tiles and the next stage (1,118), the wide selects of
the queues and merge stages, and the spine hops. The first map of the
global route at the layers' usable shares (``doc/images/congestion_route4.png``,
drawn by ``scripts/congestion_map.py``) shows the overflow in the upper part
of every pocket on both sides of the spine.

Usable share of each layer
--------------------------

The flow's global route counted every track, so it converged where detailed
routing could not. ``scripts/layer_use.py`` measured what detailed routing
filled in each 5 um window of the spine column of cluster-route-4, with the
markers of cluster-signoff-2 on the same routes:

.. list-table::
   :header-rows: 1

   * - Layer
     - 99th percentile, windows without a marker
     - Median, windows with a marker
     - Largest, signed-off tile
   * - M2
     - 67%
     - 72%
     - 49%
   * - M3
     - 59%
     - 62%
     - 57%
   * - M4
     - 77%
     - 82%
     - 67%
   * - M5
     - 69%
     - 66%
     - 73%
   * - M6
     - 83%
     - 79%
     - 72%
   * - M7
     - 79%
     - 79%
     -

The first column is now each layer's share in the flow's global route
(adjustments 0.35, 0.40, 0.25, 0.30, 0.20 and 0.20 on M2 to M7), and the
stage stops unless a fresh route of the placed design keeps every gcell
edge within them. ``flow/checks/grt_probe.tcl`` routes a clock-tree
database at those shares, which is how each change below was judged.

Changes and what each gained
----------------------------

Each row is a probe of the clock-tree database at the usable shares (30
rounds); the changes accumulate.

.. list-table::
   :header-rows: 1

   * - Layout
     - Edges over the shares
     - Wire (um)
     - Slew buffers from repair
   * - cluster-route-4's database (c037a6e)
     - 11,266
     -
     - 19,323
   * - Copies of the load beat, sliced read selects, pockets split by
       stage (55d9ca5, 52538de)
     - 9,306
     - 1,634,969
     - 16,156
   * - Fanout trees for nets over 64 loads
     - 3,941
     -
     - 14,098
   * - Port buffers, the scan-enable tree, fanout trees from 24 loads
       (41e936a, a104fba)
     - 140
     - 1,064,741
     - 5,200

The RTL changes have their own record (rtl_pocket_stages.rst), and the
scan-enable tree and port buffers theirs (cluster_ports.rst). In the flow's
global-route stage the setup repair's finishing step then buffered 23,343
nets against switching neighbours over the tiles, which no limit asks for,
and left -185 ps where the step before it had reached +24 ps; repair now
changes the cells of failing paths alone. On a104fba the stage passed its
own bars: setup +15.6 ps, hold +11.7 ps, 45,417 cells (55,906 in
cluster-route-3).

A clock split by direction (the load copies 20 ps after the tile queues)
was tried to cut the boundary paths' hold buffers and taken out again: the
right-hand queues kept their 1,529 hold buffers, since the 5% derate on two
clock paths that part at the pin takes more than the split gives, and the
copies' own inputs gained 654 (design_review.rst, F1 to F3).

Detailed routing and the tiles' result pins
-------------------------------------------

Detailed routing of the layout of a104fba (cluster-route-5, a probe on a
copy of the database) went from 8,323 markers after the first round to
4,324 after twelve, in 70 s, against 125,025 and 70,599 before. 85% of them
stood in two columns: the tiles' 291 M4 pins on each notch's inner edge,
two tracks apart in 28 um, where the router took each pin by a via to M5
and found no room to stagger the vias::

   Violations left: 1830 Metal Spacing on M4, 1447 Cut Spacing on V4, ...
     117 at ( 208.50 262.06 ) - ( 209.15 263.52 ): more nets than tracks

Each change below is a new build of the tile's views and the cluster from
its floorplan:

.. list-table::
   :header-rows: 1

   * - Tile pins and abstract
     - Markers after detailed routing
   * - Two tracks apart; M5 open over the whole 0.34 um pin strip
     - 4,324, about 2,800 at each pin column (cluster-route-5)
   * - Four tracks apart (tile-signoff-5); strip open
     - 4,620, about 2,050 a column: every pin was taken up on M5 inside the
       strip (cluster-route-6)
   * - Strip shut on M3 to M5
     - no route: no access point on any M4 pin (DRT-0073, cluster-route-7)
   * - V4 and M5 open in a window at each pin, or along 0.1 um
     - the same
   * - V4 and M5 open along 0.2 um, 0.05 um past the end pins
     - no access point on the two end pins of each column
   * - The same, 0.15 um past the end pins
     - 6,003 (cluster-route-8): each via on a pin broke M4 spacing against
       the 0.024 um fingers of obstruction between the pins' windows

The fingers went when M4 opened over the whole pin column (9960bf7). The
next route (cluster-route-9) had 340 markers, all on the supply nets: V6
cut spacing and cut shorts where the top's M6 straps reach onto a tile's
M6 stripe and both grids put M6-M7 vias at the same crossing a few
nanometres apart. The grid stage now drops the second of two such vias (42
of them), and the route stage drops the supply shapes at any M6 marker
that the checker still finds, with their edge pins (four pieces of the
top's M6 strap, each ending 0.065 um from a tile's M6 shape where an M7
strap lands).

Hold on the extracted routes was -7.0 ps into u_tile2's load port. The
route stage now repairs it on its own extraction with every other cell
held in place: 471 hold buffers on 36 endpoints, packed into the pockets' free places or
legalised elsewhere, the rows filled again, and only the touched nets
routed anew. The router's own post-route
repair loop was tried first and undid every round, since its placement
check reads the notch cells as overlapping the tiles.

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-route-4 (c037a6e)
     - cluster-route-10 (4b3a73b)
   * - Global-route bars
     - lowered on the command line
     - the flow's own: setup +15.4 ps, hold +12.1 ps, 0 edges over the
       usable shares in a fresh route
   * - Router markers
     - 96,147
     - 0
   * - Setup, hold on the stage's extraction
     - no extraction (shorts)
     - +28.9 ps, +4.3 ps
   * - Cells, hold cells
     - 55,906, 6,958
     - 46,210, 5,967
   * - Detailed routing time
     - about 15 minutes (eight rounds)
     - under 1 minute, and 7 s for the repair

Flat timing of both routed levels then put the tiles' port registers up to
47.9 ps (SS) and 40.9 ps (FF) after the notch flops, against review R11's
20 ps, and sign-off found 154 boundary paths into the tiles short of hold
at FF by up to 11.2 ps (cluster-signoff-4, stopped once that was seen): on
the extracted routes every tile's port registers came 15 to 39 ps after
its notch flops, where the global routes had them within 24.6 ps. The route
stage now trims the chains once more on its own extraction: a chain whose
port registers come over 10 ps late on average loses the buffer next to
the pin, and the touched nets are routed anew, up to twice (eight chains,
then three). On cluster-route-11 (fbb1532) the worst offset is 18.7 ps at
SS and 19.9 ps at FF in flat timing (flat-timing-3, ``FLAT TIMING PASS`` in
both modes), hold is +8.8 ps on the stage's extraction without a hold
repair, setup +29.0 ps, and the router leaves 0 markers.

Open
----

* Hold cells: 5,496 on cluster-route-11, about 2,000 of them on the
  ingress and about 1,500 on the right-hand tile queues. A clock split by
  direction did not reduce them (F1 to F3).
