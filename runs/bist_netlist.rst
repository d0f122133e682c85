Memory BIST on the tile netlist
===============================

``make bist-netlist`` runs the March C- BIST of all 96 SRAMs in the
simulator, started and read back over the ring as a host would
(``tests/bist_netlist/bist_netlist_tb.sv``). The bench resets both domains,
reads every tile's ``STATUS`` (0x10 expected), writes ``CTRL.BIST`` to all
eight tiles, polls each ``STATUS`` until BIST is done and then reads
``BIST_FAIL``. Every pass bit must be 0, ``STATUS`` must show done without
a fault, and every macro must have taken exactly the 1,280 writes and 1,280
reads of the March test, counted at its pins. The ring runs at its own
100 MHz.

The cluster's routed netlist does not exist yet, so the cluster is its RTL
with all eight tiles replaced by the routed tile netlist (41,515 standard
cells and 12 SRAMs, as run tile-route-2). Every SRAM's address, data,
enable and clock paths and the whole BIST controller are then gates. The
target takes the cluster's netlist in place of its RTL once
``build/conv_cluster/final/conv_cluster.v`` exists.

The run took 146 to 156 s on four threads::

   tile 0: STATUS 0x14, BIST_FAIL 0x000
   ...
   tile 7: STATUS 0x14, BIST_FAIL 0x000
   96 of 96 SRAMs passed BIST, 0 errors, 13573.3 ns
   BIST PASS
   cluster: RTL with the tile netlist

With the top's synthesized netlist in its place
(``make bist-netlist CLUSTER_NETLIST=build/conv_cluster/synth/conv_cluster.v``),
so that the whole cluster is gates, the result was the same in 150 s::

   96 of 96 SRAMs passed BIST, 0 errors, 13573.3 ns
   BIST PASS
   cluster: build/conv_cluster/synth/conv_cluster.v

Bad case
--------

``make bist-netlist-faulty`` runs the same bench with the activation bank
model that holds bit 13 of word 0x5a at 0. It passes only when the bench
fails and names exactly the 64 activation banks
(``tests/bist_netlist/faulty_expected.txt``)::

   tile 0: STATUS 0x1c, BIST_FAIL 0x0ff
   ...
   32 of 96 SRAMs passed BIST, 16 errors, 13573.3 ns
   BIST FAIL
   BIST check named all 64 faulty activation banks, as it must

Not checked
-----------

The SRAMs are behavioural models, so only the BIST logic and its paths to
the macros are proven, not the macros. The testbench's own BIST run, which
starts a job after BIST, does not pass on the tile netlist in four states:
the job's activation reads go unknown in the lanes' ``step`` select (see
the record of the unknown-output check).
