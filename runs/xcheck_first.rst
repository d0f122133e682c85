Unknown control outputs after reset
===================================

A monitor (``tests/xcheck/xcheck_monitor.sv``) runs beside the cluster
testbench as a second top and samples every control output on the falling
edge of its clock: at the cluster ``ld_ready``, ``res_valid``,
``res_last``, ``res_tile`` and ``ring_out_valid``, and at each tile
``ld_credit``, ``res_valid``, ``res_last`` and ``ring_out_valid``. Judging
starts 16 edges after each reset pin is first seen low and goes on to the
end of the run. The traffic is the bench's workload run: both resets, idle,
ring and load traffic from about the 94th cycle on, then results. Data
outputs (``res_data``, ``ring_out_data``) and ``scan_out`` are not judged.

``make xcheck-rtl`` runs the cluster RTL (5 s). ``make xcheck-tile`` runs
the cluster RTL with each tile replaced by the routed tile netlist, cells
from the kit's typical Liberty, and judges the tile ports alone (97 s).
Both fail.

Cluster RTL
-----------

::

   xcheck: 5715 core and 4280 ring cycles judged; first load beat at core sample 94, first result at 3610, first ring answer at ring sample 104
   XCHECK res_last unknown in 3609 samples, first at 14.992 ns as 0000000x
   XCHECK res_tile unknown in 3609 samples, first at 14.992 ns as 00000xxx
   XCHECK FAIL: 7218 unknown samples

``res_last`` and ``res_tile`` come from bits 256 to 259 of the result
egress's output register, which has no reset and loads only when a beat is
taken. They are unknown from reset until the first result beat leaves.
Resetting those four bits, or gating them with ``beat_valid`` as
``res_valid`` is, would clear it. Every other output is known throughout.

Tile netlist
------------

::

   xcheck: 12791 core and 9585 ring cycles judged; first load beat at core sample 94, first result at -1, first ring answer at ring sample 104
   XCHECK tile ld_credit unknown in 9333 samples, first at 3255.138 ns as 0100000x
   XCHECK tile res_last unknown in 9317 samples, first at 3270.130 ns as 0000000x
   XCHECK tile res_valid unknown in 9317 samples, first at 3270.130 ns as 0000000x

Tiles 0 and 6 lose ``ld_credit`` once activation words stream in, and the
run then hangs until the bench's watchdog. Tracing tile 0 back from
``ld_credit`` through the netlist leads to lane 1's activation bank. The
macro model drives its output unknown after a cycle without a read, as
the kit's model does. In the cycle after the read data arrived
(``in_flight`` low), the lane's ``step`` is still picked from four
precomputed results by the data's two ``last`` flags. All four are equal
when no word arrives, so the RTL's ``?:`` returns their common value, but
the mapped multiplexers return X with an unknown select. The X reaches
``squash``, ``read_ptr``, ``in_flight`` and the bank enable, then
``free_count`` and the load queue's credit. The BIST run with a job after
it shows the same on lane 4 of tile 0 (bank written in the cycle before).

In silicon the output is some value and the result does not depend on it,
so this is four-state pessimism, not a fault. The check stays failing
until the lane qualifies the two flags with ``arrive`` (or picks
``step_none`` when no word arrives), which puts one gate on the bank's late
read path.

Bad case
--------

``make xcheck-forced`` runs the tile check on a copy of the netlist in
which ``ring_out_valid`` also has a constant X driver
(``tests/cases/xcheck_forced/generate.tcl``). It passes only when the check
fails and names that output::

   XCHECK tile ring_out_valid unknown in 9585 samples, first at 19.738 ns as xxxxxxxx
   unknown check named the forced ring_out_valid, as it must

Not checked
-----------

The tile netlist runs inside the cluster RTL, not the cluster netlist,
which does not exist yet. The runs start from X in every flop; random
two-state starts are the sign-off netlist runs' concern.
