Cluster power: spine activity under the power virus
===================================================

The cluster's power check simulates the routed netlist on the bench's
workload run (``test=workload +ring_ns=10``), annotates every pin with the
toggle rate of that run and counts each tile at its own sign-off power. In
cluster-ir-2 this gave 681.9 mW, of which the eight tiles took 678.3 mW
(84.78 mW each) and the top's 55,906 cells only 3.65 mW, about 0.07 uW a
cell against about 1.3 uW in the tile. The top's 14,216 flops and about
21,700 repeaters mostly carry 282-bit load beats up the spine and 260-bit
result beats down it, so that figure was far too low.

Cause
-----

The annotation itself was sound. The check reported 100% of 189,397 pins
annotated, its list of unannotated pins was empty, and the gated clock pins
of the beat registers carried the gated rate, for example
``gen_row[0].u_load.beat[0]`` with 8.80e7 clock toggles/s, which is exactly
1,152 loads times two edges over the run. The per-bit toggle rates of the
netlist's beat registers equal those of the RTL run to three digits.

The rates were low because they were averaged over the whole run of
26,193 ns. With the ring clock at 10 ns, configuring and starting eight
tiles takes about 23 us, and the core is idle all that time. The job
itself, from the first start to the last result, takes 5,763 of the run's
27,954 cycles. The tile's check takes its power over the steady window that the
bench prints (``steady_start_ns`` to ``steady_end_ns``), but the cluster's
``[power]`` table had no window, so the spine's activity was diluted about
twenty times.

A second, smaller fault was in the workload. Inside the steady window the
load stream ran dry at 24,271.6 ns, 125 cycles before the window closed at
24,387.8 ns, because the job had only 16 window groups. The bench reported
``steady_load_beats_per_cycle 0.835``, and ``ld_valid`` was low in those
last 125 cycles while ``ld_ready`` stayed high. So the window did not hold
the stream at the full rate that the power virus asks for.

The result stream was not at fault. With one nonzero per brick and a pass
of 16 items a tile finishes a group every 128 cycles and sends eight result
beats for it, so the eight tiles together send 0.5 beats a cycle, and the
egress ran at 0.49 in the window. A result beat toggles about 48 of its 260
bits, because ReLU zeroes many of the 16 channels and the zero-free
encoding packs the rest into the low entries of the beat. Load beats toggle
about 98 bits, the random value and offset bits of their 16 entries.

Fix
---

``signoff/conv_cluster.toml`` now takes the cluster's power over the same
steady window as the tile (5e8241a). The workload has 20 window groups
instead of 16, so the load stream runs at one beat a cycle until well after
the window closes, and the run now fails if all of the stream's beats have
been taken by the end of the window (2c31480). With 16 groups that check
failed as expected (``the load stream ended before the steady window
closed: all 1152 beats taken by then``). The steady window is still the
span of groups 2 to 7, so its times and the utilization figure are
unchanged.

Toggle rates
------------

We measured the spine stages in an RTL simulation of the workload run by
binding a small counter into the four stage modules. It counted, in every
core cycle, whether the stage's output register loaded a beat and how many
bits of that register changed. The counter was a scratch file bound in for
this measurement and is not kept. The four-state simulator and the sign-off
bench's build gave the same counts in the window. The whole-run columns are the rates
that the power check used in cluster-ir-2. The window is 753 cycles
(23,683.1 to 24,387.8 ns).

.. list-table:: Beats moved per cycle, and toggles per bit per cycle of the output register
   :header-rows: 1

   * - Stage
     - Beats, whole run (16 groups)
     - Beats, window (16)
     - Beats, window (20)
     - Toggles, whole run (16)
     - Toggles, window (16)
     - Toggles, window (20)
   * - ``u_ingress``
     - 0.041
     - 0.834
     - 1.000
     - 0.0149
     - 0.291
     - 0.345
   * - ``gen_row[0].u_load``
     - 0.041
     - 0.837
     - 1.000
     - 0.0149
     - 0.292
     - 0.345
   * - ``gen_row[1].u_load``
     - 0.032
     - 0.629
     - 0.749
     - 0.0117
     - 0.219
     - 0.259
   * - ``gen_row[2].u_load``
     - 0.023
     - 0.420
     - 0.499
     - 0.0085
     - 0.146
     - 0.173
   * - ``gen_row[3].u_load``
     - 0.014
     - 0.211
     - 0.251
     - 0.0053
     - 0.074
     - 0.087
   * - ``gen_row[3].u_merge``
     - 0.009
     - 0.127
     - 0.127
     - 0.0017
     - 0.023
     - 0.026
   * - ``gen_row[2].u_merge``
     - 0.018
     - 0.250
     - 0.250
     - 0.0034
     - 0.046
     - 0.049
   * - ``gen_row[1].u_merge``
     - 0.027
     - 0.369
     - 0.369
     - 0.0052
     - 0.069
     - 0.071
   * - ``gen_row[0].u_merge``
     - 0.037
     - 0.493
     - 0.493
     - 0.0070
     - 0.092
     - 0.092
   * - ``u_egress``
     - 0.037
     - 0.490
     - 0.490
     - 0.0070
     - 0.091
     - 0.092

Load stage *r* passes only the beats of tiles in rows *r* and above, so it
carries (4 - *r*)/4 of the stream. Merge stage *r* likewise carries the
results of rows *r* and above.

Power before and after
----------------------

All runs are ``signoff run signoff/conv_cluster.toml --only power`` (with
``ir`` where named) on a copy of the routed cluster of cluster-route-4 and
the tile views and GDS of tile-signoff-3, the same inputs as cluster-ir-2.

.. list-table::
   :header-rows: 1

   * - Run
     - Activity
     - Top's cells
     - Cluster
     - IR VDD / VSS (share 1.6%)
   * - cluster-ir-2
     - whole run, 16 groups
     - 3.65 mW
     - 681.9 mW
     - 1.009% / 0.902%
   * - cluster-power-1, cluster-ir-3
     - steady window, 16 groups
     - 21.66 mW
     - 699.9 mW
     - 1.022% / 1.392%
   * - cluster-ir-4
     - steady window, 20 groups
     - 24.22 mW
     - 702.5 mW
     - 1.095% / 1.575%

The top's cells now draw about 0.43 uW each. Of the 24.22 mW in
cluster-ir-4, the ten spine stages take 7.07 mW (load stage 0 1.46 mW,
merge stage 0 0.74 mW, ingress 0.68 mW, egress 0.56 mW), the repeaters on
the spine buses 10.48 mW, the hold buffers 1.36 mW, the clock tree
3.16 mW and the remaining logic 2.15 mW. Switching power is 12.5 mW of
the total, 7.7 mW of it on the nets that the repeaters drive.

The tile's own power on the 20-group workload is 85.00 mW against 84.78 mW
(tile-power-1), since its load port and bank writes are now busy through
the whole window. cluster-ir-4 still counts each tile at 84.78 mW, because
the command takes a tile's power only from a complete sign-off run of the
tile. A power-only report of the tile was not accepted (cluster-power-2
counted the tiles at their Liberty's power, so we stopped it before its IR
step). With the tiles at 85.00 mW the cluster draws about 704.2 mW.

IR drop
-------

The worst VSS drop has moved from the tiles' lumped current points to the
spine repeaters just above pocket 0: 11.03 mV, 1.575%, at ``load_slew8753``
(167.13, 89.91 um), with the next four repeaters in that row within
0.5 mV. That leaves 0.17 mV of the cluster's 1.6% share. The worst VDD
drop, 7.66 mV (1.095%), is at a core clock leaf buffer and hold buffers in
the south strip at (144.0, 14.6 um). ``scripts/targets/ir_sum.tcl`` on
tile-signoff-4 and cluster-ir-4 gives 2.193% VDD and 2.641% VSS at 1.25
times the virus power, against the specification's 3%.

Not done
--------

The tile's complete sign-off was not rerun on the 20-group workload, so
the levels check and the IR of both levels still rest on the tile at
84.78 mW. The cluster's layout is that of cluster-route-4, whose detailed
routing is not closed. The IR hot-spot record and the README still quote
cluster-ir-2.
