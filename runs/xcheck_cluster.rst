Unknown control outputs of the routed cluster
=============================================

The four-state check runs the bench's workload test with the monitor of
``tests/xcheck/xcheck_monitor.sv`` beside it. Until this run, the only
netlist case put the routed tile netlist inside the cluster's RTL with
``+xcheck_tiles_only``, which leaves out the cluster's own ``ld_ready``,
``res_valid``, ``res_last``, ``res_tile`` and ``ring_out_valid``. The BIST
netlist run watches ``ring_out_valid`` and ``ld_ready`` rising, and never
``res_valid``, ``res_last`` or ``res_tile``. So the result handshake of the
delivered top netlist, with its spare sets, hold buffers, scan stitching
and tie cells, had no four-state run, although the README said that the
check passed on the ECO netlists.

``make xcheck-cluster`` now runs the same test on release 1.2's routed
cluster netlist (``build/eco_1_2/conv_cluster/final/conv_cluster.v``)
around eight copies of its routed tile netlist, without the tiles-only
option, so that every control output of the cluster and of each tile is
judged from 16 edges after each reset pin is first seen low to the end of
the run. ``make xcheck`` runs it after the RTL and tile cases, and
``make signoff`` runs ``make xcheck`` in its xcheck step.

The run (xcheck-cluster-13, at aad4a95's build of every release on this
machine, 26 s) passes::

   1577 checks, 0 errors, 6241 core cycles, 5847.9 ns
   BENCH PASS
   xcheck: 6226 core and 4663 ring cycles judged; first load beat at core sample 94, first result at 3610, first ring answer at ring sample 104
   XCHECK PASS

The counts equal those of the RTL run, cycle for cycle: the first result
beat leaves at the same core sample, and 1,577 bench checks compare the
results with the model.

``make signoff`` in a fresh clone of 63bf9b6 (signoff-clean-13) ran the
three cases and both bad cases in its xcheck step (183 s) with the same
lines::

   build/tests/xcheck/cluster.log: 29 s
   xcheck: 6226 core and 4663 ring cycles judged; first load beat at core sample 94, first result at 3610, first ring answer at ring sample 104
   XCHECK PASS

Bad case
--------

``make xcheck-cluster-forced`` runs a copy of the cluster netlist in which
``res_valid`` also has a constant X driver
(``tests/cases/xcheck_forced/generate.tcl``). It passes only when the
check fails and names that output. In the same session::

   XCHECK res_valid unknown in 12791 samples, first at 14.992 ns as 0000000x
   XCHECK FAIL: 12791 unknown samples
   unknown check named the forced res_valid, as it must

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Outputs judged
     - Before
     - After
   * - Cluster's own outputs
     - RTL only
     - RTL and the routed cluster netlist
   * - Tile outputs
     - tile netlist in the cluster RTL
     - also inside the routed cluster netlist
   * - Bad cases
     - tile ``ring_out_valid`` forced
     - also cluster ``res_valid`` forced

Not checked
-----------

Data outputs (``res_data``, ``ring_out_data``) and ``scan_out`` are not
judged. The run is one seed of the workload test, which clocks the ring at
the bench's 1.25 ns, and every flop starts at X. Cells are functional
models from the kit's typical Liberty with the project's clock gate model,
without timing.
