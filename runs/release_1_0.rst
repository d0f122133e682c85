Release 1.0
===========

Release 1.0 is commit d611fd9 (tag v1.0). ``make signoff`` ran on a fresh
clone of that commit, with an empty build folder, and rebuilt both levels
from RTL to GDS, wrote their views, ran the sign-off command at each level
and then the project's own checks (run release-1.0, 87 min 2 s of wall
clock, from 03:03 to 04:30, with CI running beside it for its first 14
minutes). The tile's sign-off runs beside the cluster's layout and the own
checks beside the cluster's sign-off. The cluster's sign-off must wait for the tile's, whose
drc and lvs it reads, and is set by its own drc (about an hour), so the
whole run takes about as long as signoff-clean-1 (87 min 35 s).

The same command at 8de9779 (signoff-clean-2, 87 min 25 s, 12 of 12 steps)
gave the same verdicts and figures. Since then the cluster's abstract was
made solid (handoff-views-2) and the bench gained the tiles' busy check
(busy-check-1). Neither changes a layout, and the sign-off's bench changed
by a comment alone.

::

   == tile-layout: make gds-tile views-tile image-tile
      tile-layout: pass (147 s)
   == cluster-layout: make cluster-gds cluster-image
   == tile-signoff: signoff run signoff/conv_tile.toml -j 6
      cluster-layout: pass (659 s)
      tile-signoff: pass (1519 s)
   == cluster-signoff: signoff run signoff/conv_cluster.toml -j 8
      scan-tile: pass (27 s)
      scan-cluster: pass (91 s)
      xcheck: pass (72 s)
      bist-netlist: pass (186 s)
      views: pass (39 s)
      cluster-signoff: pass (3455 s)
      targets: pass (86 s)
      drc-pads: pass (3 s)
      ir-maps: pass (12 s)
   signoff: 12 passed, 0 failed
   real    87m1.796s

Verdicts::

   SIGNOFF PASS conv_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN conv_cluster (not signed off): 27 passed; open: placement, macros, drc; not applicable: frozen, antenna, rebuilt, faults

The layouts are those of tile-signoff-6 and cluster-route-11: both final
DEFs are byte-identical to them (sha256), and so are the cluster's abstract,
the IR maps and the layout pictures that the run drew.
Every figure of the record check equals the one in ``runs/signoff.csv``.

Pending rows
------------

The cluster's sign-off ends OPEN on the three rows of ``signoff/pending``,
each marked 'tool:' and each with a check of our own that passed in this
run.

.. list-table::
   :header-rows: 1

   * - Row
     - What the command reports
     - What stands in
   * - conv_cluster:placement
     - 37 overlaps of the tiles' bounding boxes and 20,387 cells read as
       off their rows, all of them the top's cells in the tiles' notches
     - ``scripts/check_notch_cells.tcl`` after placement, clock tree and
       routing: no top cell inside a tile's L outline
   * - conv_cluster:macros
     - 117,328 overlaps of the same cells and the notch rows' fillers with
       the tiles' bounding boxes
     - the same check
   * - conv_cluster:drc
     - M4.W.3, 11,470 markers on 542 of 2,706 windows
     - ``make check-drc-pads``: every marker lies on a pad of a tile's
       SRAM grid on an SRAM supply pin

The sign-off command was run again on placement and macros at version 1.6d
(same figures). Drawing the SRAMs' LEF pins into the tile's GDS, in the
hope that the cluster's drc would then see the pads on their pins, failed
the tile's own drc on M4.S.2 (108 markers, each between a signal pin and a
supply pin of the kit's SRAM abstract, 24 nm apart), so that change was
taken out again and the row stays.

Release bars of the tile
------------------------

``signoff run signoff/conv_tile.toml --release -j 4`` on the same tile
layout (run tile-release-1, 28 min) gave
``SIGNOFF PASS conv_tile: 29 passed``, with the record check's 23 figures
unchanged. The cluster cannot pass the release bars while its 'tool:'
rows stand, so they were not run there.

CI
--

A fresh clone of d611fd9 passed CI (``bash .ci/run`` with CI=true and an
empty HOME) in 14 min 1 s, 10 of 10 checks, the cluster's function with
mutants the longest at 839 s and the bench's busy check 23 s. A fresh clone
of 8de9779 had passed the nine checks of that time in 13 min 1 s.
