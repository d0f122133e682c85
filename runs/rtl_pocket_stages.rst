RTL change after the freeze: pocket stages
==========================================

Two changes to the cluster's spine stages, made after the RTL freeze of
859c7a8 for the reasons below. The tile's RTL is unchanged: the queue's new
parameter defaults to the old read path, and the tile's netlist from
synthesis is byte for byte the one it was signed off with (``cmp`` of a
fresh synthesis against build/conv_tile/synth/conv_tile.v).

Copies of the load beat
-----------------------

A load stage's output register fed tile ``r``, tile ``7-r`` and the next
stage up, so every beat bit was one net across the pocket and up the spine.
Slew repair hung about four buffers on each. In pocket 1 of the first routed
cluster's clock-tree database, 1,118 slew buffers traced back to the load
beat's inverters, out of 4,009 slew buffers and 10,900 cells in the pocket,
and the worst setup path in sign-off ran on such a net::

   cluster-signoff-2: setup -95.4 ps at SS, load beat to the next pocket's queue

Each destination now has a copy of the output register. All three load on
the same gated clock, so they hold the same beat at every cycle, and the
tiles' copies leave out the tile mask (274 bits). Stage 3 has no up copy.
The floorplan puts the copy for the right tile in the right half of the
pocket.

Sliced read select of the wide queues
-------------------------------------

With the copies in place, the worst path on the global routes of the next
layout was the load queue's read pointer into its 282-bit read multiplexer,
one select net over half a pocket::

   gen_row[1].u_load.u_queue.read_ptr[0] -> gen_row[1].u_load.right_copy[93]  -399.1 ps (grt_first)
     _36257_/Y (CKINVDCx20)   39.3   948.4
     _36537_/Y (OA22x2)      610.0  1558.3

The four-beat queues of 260 bits and more (load queues, merge stages' queues
from above, the egress queue) now read through a one-hot select kept in a
register of its own for each eighth of the word. The select rotates when a
beat is taken, so it always names the entry that the read pointer named.
On the next layout's global routes that path no longer appears among the
worst; the merge stage's grant into its 260-bit select became the worst
(-434.9 ps), and took a buffer tree in the layout (cluster_pockets.rst).

Checks after the change
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - RTL lint (the simulator's lint of the whole cluster)
     - the same three warnings as before the change, none new
   * - ``signoff run --only lock,rtl,design,bench,size``
     - pass; bench 14 of 14, mac utilization 100%
   * - Equivalence, RTL against the new synthesized netlist
     - pass (the run's items against the old final netlist fail, as they must
       until the cluster is routed again)
   * - Cells from synthesis
     - 31,060 against 26,631 before (registers 16,374 against 14,216); the
       size check's bar is 42,000
   * - Tile netlist
     - identical to the signed-off one

The mutants and coverage of the cluster were not rerun for this record; CI
runs both on every landing.
