Hand-off views of both levels
=============================

``make views`` writes what chip integration takes from each level, and
``make check-views`` holds every view to its level's netlist. Run
handoff-views-1 built them at 699473e with ``make PNR_THREADS=3 views``,
after the views of both levels and their stamps had been deleted. The
routed databases were those that make builds at e04aa35: every stamp of
synthesis and layout matched, and no layout stage ran. The whole build
took 65.6 s of wall clock on three threads, and a second call, with
nothing to do, 0.9 s. The tile's abstract, Liberty, netlist, SPEF and SDC
came out byte-identical to the views that the cluster flow had read
(sha256), so no stamp of the cluster changed. At 160b32a, whose change to
the mode scripts is in comments alone, the same command wrote the views of
both levels again in 44.9 s, without a GDS merge, and every file was
byte-identical to the first build.

.. list-table::
   :header-rows: 1

   * - Step
     - Sessions
     - Wall clock
   * - Tile views (``make views-tile``)
     - 3 corners, 2 modes, SPEF copy
     - 20 s
   * - Tile GDS merge
     - 1
     - 5 s
   * - Cluster views (``make views-cluster``)
     - 3 corners, 2 modes, SPEF copy
     - 24 s
   * - Cluster GDS merge
     - 1
     - 16 s
   * - ``make check-views``
     - none, reads every view
     - 7.3 s

The GDS of both levels was merged again because the GDS in the build that
the databases came from had been written by a merge script that differs
from e04aa35's. The GDS stays
in ``final/`` at each level. The views are these:

.. list-table::
   :header-rows: 1

   * - View
     - ``build/conv_tile/``
     - ``build/conv_cluster/``
   * - GDS
     - ``final/conv_tile.gds``, 65.7 MB
     - ``final/conv_cluster.gds``, 153.6 MB
   * - Abstract
     - ``views/conv_tile.lef``, 1.8 MB, 156.006 x 194.67 um
     - ``views/conv_cluster.lef``, 17.3 MB, 326.16 x 812.43 um
   * - Liberty at SS, TT, FF
     - ``views/conv_tile.{ss,tt,ff}.lib``, 1.5 to 1.6 MB
     - ``views/conv_cluster.{ss,tt,ff}.lib``, 1.7 MB
   * - Netlist
     - ``views/conv_tile.v``, 9.3 MB
     - ``views/conv_cluster.v``, 13.3 MB
   * - SPEF, for every corner
     - ``views/conv_tile.spef``, 54.2 MB, 43,626 nets
     - ``views/conv_cluster.spef``, 104.2 MB, 48,178 nets
   * - SDC of each mode
     - ``views/conv_tile.{func,shift}.sdc``, 0.28 MB
     - ``views/conv_cluster.{func,shift}.sdc``, 0.29 MB

The kit has one set of extraction rules, so each level has one SPEF, which
serves SS, TT and FF alike. Each mode's SDC is the project's constraint
file as ``write_sdc`` writes it on the routed layout, with SS and FF loaded
as in the last layout stage of each level. It names the register from which the
port budgets count, so it reads without ``/opt/signoff/sdc.tcl``, and
it keeps the port drivers. The cluster's functional SDC equals the one that
its global-route stage wrote, apart from the header. ``conv_tile.sdc``
stays beside them: the functional constraints without drivers, from which
the tile's Liberty is written.

Each Liberty was written in a session of its own, with only that corner's
libraries and, at the cluster, the tile's view of that corner. Every
Liberty has both clock pins and the same ports as its netlist (566 at the
tile, 633 at the cluster, besides VDD and VSS). The clock-to-output of
``res_valid`` is read at a 0 ps clock edge and 11.52 fF, an index point of
every table:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - ``res_valid`` after ``core_clk`` (ps)
     - Minimum period of ``core_clk`` (ps)
   * - conv_tile
     - SS / TT / FF
     - 378.7 / 268.4 / 206.0
     - 916.6 / 752.9 / 698.0
   * - conv_cluster
     - SS / TT / FF
     - 766.7 / 568.2 / 453.9
     - 855.7 / 612.0 / 491.1

The cluster's minimum periods lie below 937 ps as the model writes them,
so they are not rewritten as the tile's are.

The cluster's constraints set the ports' drivers unconditionally, so its
views session reads them with ``set_driving_cell`` doing nothing. We wrote
the SS view once with the drivers as well: the session's setup slack was
+31.0 ps with them and +37.1 ps without, and the Liberty came out
byte-identical. The layout tool's timing model therefore leaves the drivers
out by itself, and the guard only keeps the views safe from a tool that
does not.

Bad case
--------

``make check-views-case`` copies the tile's views, cuts the FF Liberty at
two fifths of its lines, takes the outline and ``ring_clk`` out of the
abstract, empties the shift SDC and deletes the TT Liberty. The check must
fail exactly those four, and it does::

   views: FAIL conv_tile.shift.sdc: empty
   views: FAIL conv_tile.tt.lib: missing (build/conv_tile/tests/views_bad/conv_tile.tt.lib)
   views: FAIL conv_tile.ff.lib: braces unbalanced, the file is cut short; ports missing or turned: 389 (ld_data[0], ...)
   views: FAIL conv_tile.lef: no outline; ports missing or turned: 1 (ring_clk)
   views case: 1 passed, 0 failed

Not checked
-----------

No view was read back into a timer or router of the chip. The timing model
leaves out exceptions with ``-through`` or ``-to``, as every session warns,
so the cluster's Liberty times setup to ``scan_out[0]`` to ``scan_out[30]``,
which the functional mode leaves unchecked. It errs on the safe side. The
cluster's abstract keeps the routed shapes grown, with gaps between them
on M1 to M9. A chip router that used those gaps would meet the spacing
faults that the cluster's router met over the tile, so the chip should not
route over the cluster.

The cluster's abstract made solid (handoff-views-2)
---------------------------------------------------

The layout tool's abstract of the cluster (17.3 MB) covered M1 to M5 at
94 to 97% of the die, M6 at 79%, M7 at 33% and M9 at 10%, with gaps between
the cluster's own shapes that a chip router would take as free, and it gave
VDD and VSS as slivers where the rails and straps meet the die edge, on M1,
M2, M6 and M8. The views stage now rewrites it: M1 to M8 and V1 to V8 are
obstructed over the whole die less a window of 0.072 um around each signal
pin (633 windows), VDD and VSS are pins on their M9 straps (9 and 12 straps,
1.6 um wide, from the database's supply wires), and nothing else of M9 is
written. The implant layers of the written file's obstructions are left
out. ``make views`` rebuilt both levels' views in 2 min at four threads,
the tile's byte-identical (sha256), and the new abstract is 0.15 MB. Read
back in OpenROAD it gives one block of 326.16 x 812.43 um with 635 terms
and 1,198 obstruction shapes, and ``make check-views`` passes 18 of 18.
The abstract was not tried in a chip-level placement or route.
