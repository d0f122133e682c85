ECO form rebuild
================

The tree now holds the frozen design, release 1.0's RTL, bench and tile
flow (d611fd9) with the cluster base's flow, and release 1.1 (69e49e3) is
``eco/1_1/``: the patch of its RTL, model, bench, design files and
interface text, its change list and the make rules of its stages. We had
to show that these targets still give the same four layouts, with no
target reading the repository's history.

form-rebuild-1 ran ``make eco-1.1-source``, the patched tile's synthesis
and then ``make check-releases`` in an export of bbda1df without ``.git``
(``git archive`` into an empty folder with a build folder of its own), on
eight threads. It finished in 1,283 s. The netlist of the patched copy is
byte-identical to the one that the 1.1 tree synthesized from its own RTL,
and all four final DEFs match the hashes of signoff-clean-3::

   build/conv_tile/final/conv_tile.def: OK
   build/conv_cluster/final/conv_cluster.def: OK
   build/eco_1_1/conv_tile/final/conv_tile.def: OK
   build/eco_1_1/conv_cluster/final/conv_cluster.def: OK

.. list-table::
   :header-rows: 1

   * - Layout
     - Before (69e49e3)
     - After (form-rebuild-1)
   * - Release 1.0's tile
     - ``build/release_1_0/build/conv_tile``, from the tree of d611fd9
     - ``build/conv_tile``, f1c73975...
   * - Cluster base
     - ``build/base/conv_cluster``, from release 1.0's cluster netlist
     - ``build/conv_cluster``, from the tree's cluster netlist, 8843325e...
   * - Release 1.1's tile
     - ``build/eco/conv_tile``
     - ``build/eco_1_1/conv_tile``, 6d3e178c...
   * - Release 1.1's cluster
     - ``build/eco/conv_cluster``
     - ``build/eco_1_1/conv_cluster``, 8a3c681f...

form-recheck-1 then laid the tree of 0152078 over the same export and ran
``make check-releases`` again. The stamps saw no change, no layout stage
ran, only the patched copy was taken again (its document sources had
changed), and the four hashes passed in 3 s.

The four configurations pass ``signoff validate`` and ``signoff run
--only lock``. The ECO configurations' lock has one item, the locked
files, because no limits file of their own name is locked. They include
their level's locked limits unchanged.

``make signoff`` then ran on a fresh clone of 39509b5 with an empty build
folder (form-signoff-1, 6,389 s, 12 of 12 steps passed). The rebuild with
the hash check took 1,179 s, and the release's configurations gave the
verdicts and figures of signoff-clean-3::

   SIGNOFF PASS conv_tile_eco_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN conv_cluster_eco_1_1 (not signed off): 29 passed; open: placement, macros; not applicable: antenna, rebuilt, faults

The cluster's two open items are the 'tool:' rows, now keyed
``conv_cluster*`` (37 overlaps and 20,434 cells off rows, 118,316 macro
overlaps). Its levels check found the tile's run through the macro's
report, and the record check found release 1.1's figures under the new
names. The frozen lists, scan shift, four-state outputs, BIST on the
netlist, views, targets, drc pads and IR maps all passed on release 1.1's
outputs, each with its bad case. ``make check-abstract-bad`` also failed the
moved M6 shape, as it must.

The starting configurations, ``conv_tile`` and ``conv_cluster``, were not
run whole here, so ``runs/signoff.csv`` holds no figures under their names
yet. A seeded rebuild from the earlier build folders was not tried, since
their stamps name the old folders and would have rerun every stage anyway.
