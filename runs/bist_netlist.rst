Memory BIST on the cluster netlist
==================================

``make bist-netlist`` runs the March C- BIST of all 96 SRAMs in the
simulator, started and read back over the ring as a host would
(``tests/bist_netlist/bist_netlist_tb.sv``). The bench resets both domains,
reads every tile's ``STATUS`` (0x10 expected), writes ``CTRL.BIST`` to all
eight tiles, polls each ``STATUS`` until BIST is done and then reads
``BIST_FAIL``. Every pass bit must be 0, ``STATUS`` must show done without
a fault, and every macro must have taken exactly the 1,280 writes and 1,280
reads of the March test, counted at its pins. The ring runs at its own
100 MHz.

On the final netlist
--------------------

With the routed cluster in place (``build/conv_cluster/final/conv_cluster.v``
of cluster-route-11 and the routed tile netlist of tile-signoff-6, every
SRAM's address, data, enable and clock paths, the ring and the whole BIST
controller in gates), ``make bist-netlist bist-netlist-faulty`` took 2 min
9 s at 582643f, 59 s of it the passing run::

   tile 0: STATUS 0x14, BIST_FAIL 0x000
   ...
   tile 7: STATUS 0x14, BIST_FAIL 0x000
   96 of 96 SRAMs passed BIST, 0 errors, 13573.3 ns
   BIST PASS
   cluster: build/conv_cluster/final/conv_cluster.v

Before the cluster was routed, the same bench ran on the cluster's RTL with
all eight tiles replaced by the routed tile netlist (tile-route-2, 146 to
156 s), and on the top's synthesized netlist (150 s), both with the same
result.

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
