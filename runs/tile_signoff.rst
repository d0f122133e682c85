Tile sign-off on the 70 um notch
================================

The tile was rebuilt three times in this pass, each time for the cluster:
its L sized for the routed area, pin strips and an abstract solid below M6
(465464b), a notch 70 um tall with load pins clear of the M5 stripes
(98a7353), and the abstract's M6 left as written with the input port
buffers kept (602dfb4). A whole ``signoff run signoff/conv_tile.toml -j 8
--record`` was made after the first and the last.

First whole run (465464b, 40 um notch)
--------------------------------------

26 checks passed and ir failed on one item alone: the drop was within the
tile's share on both rails, and the pending row for it had to go::

   PASS  drop/VDD   0.71729 % (at most 0.8), 5.02 mV at u_wt_sram1.u_macro (8.36, 82.944)
   PASS  drop/VSS   0.53529 % (at most 0.8), 3.75 mV at u_wt_sram1.u_macro (8.36, 82.944)
   FAIL  pending/*  nothing fails under the pending row conv_tile:ir: remove the row

A second run on 98a7353 was spoilt by a testbench that was being edited in
the same working tree (``the bench does not build`` in power), and found one
real fault: ``port_buffers: 1 ports meet logic with no buffer or pad
between: ring_rst_n``. Timing-driven placement had put its own buffer on
that port, the port buffering then left the port alone, and repair at the
clock tree removed the buffer. The buffer that an input port drives alone is
now dont_touch (602dfb4).

Whole run (da72386)
-------------------

Made from a clean checkout of da72386 with the tile built there::

   SIGNOFF PASS conv_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   slack   setup/func/SS   0.02295 ns (at least 0), u_output.u_psum.w_sums_q[67]$_DFF_P_/QN to u_output.u_out.x_products[116]$_DFF_P_/D
   slack   hold/func/SS    0.028536 ns (at least 0)
   clocks  port_skew/func/SS/core_clk 0.014706 ns (at most 0.04685); 0 of 2383 port registers over
   ir      drop/VDD        0.65943 % (at most 0.8), 4.62 mV at u_wt_sram1.u_macro (8.36, 112.944)
   ir      drop/VSS        0.537 % (at most 0.8), 3.76 mV at u_wt_sram1.u_macro (8.36, 112.944)
   power   total           84.78 mW on the run test=workload +ring_ns=10, mode func, corner TT
   electrical slew/func/SS 0 pins over; worst _49069_/A 0.2543 ns (at most 0.32)

The worst hold slack over all corners and modes is 9.2 ps (the run's
``hold_slack_ns`` figure); its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 40 um notch (465464b)
     - 70 um notch (da72386)
   * - Die
     - 156.006 x 185.22 um
     - 156.006 x 194.67 um
   * - Utilization over the L (flow)
     - 52.4%
     - 51.9%
   * - Setup, sign-off
     - +29.6 ps
     - +23.0 ps
   * - Hold, sign-off
     - +6.8 ps
     - +9.2 ps
   * - IR drop VDD / VSS at the virus power
     - 0.72% / 0.54%
     - 0.66% / 0.54%
   * - Power, workload at TT
     - 84.2 mW
     - 84.8 mW
   * - Cells after routing
     - 41,266
     - 41,192

Not checked here: antennas (the kit has no rules) and the levels check,
which the tile, having no hardened block inside, does not reach. DRC runs
on a sample of the die's windows, as the command does.

Inner-edge pins four tracks apart (tile-signoff-5)
-------------------------------------------------

The tile's 291 pins on the notch's inner edge stood two tracks (0.096 um)
apart in 28 um, and the cluster's router left about 2,000 markers beside
each column of them (cluster_pockets.rst). They now stand four tracks
apart in 56 um of the 70 um edge, with the outline unchanged. The tile was
built again (``make gds-tile views-tile``: 0 router markers, setup +26.3 ps
and hold +8.3 ps on the router's own timing, 51.8% over the L) and signed
off whole in a worktree of 94c5638, on the workload of 20 window groups::

   SIGNOFF FAIL conv_tile (not signed off): 28 passed; failed: record
   fail bench_cycles: 3324, recorded as 2812 (within 56.2)
   fail bench_steady_load_beats_per_cycle: 1, recorded as 0.835 (within 0.0167)

Every check of the design passed, with the outline goal of the locked
limits (die_area_um2 30,370). The record check failed on the two bench
figures that the longer workload changes (cluster_power_activity.rst), and
runs/signoff.csv now holds this run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-3 (da72386)
     - tile-signoff-5 (94c5638)
   * - Setup, sign-off
     - +23.0 ps
     - +34.7 ps
   * - Hold, sign-off
     - +9.2 ps
     - +5.9 ps
   * - IR drop at the virus power
     - 0.659%
     - 0.659%
   * - Power, workload at TT
     - 84.78 mW
     - 84.39 mW
   * - Cells after routing
     - 41,192
     - 41,019
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The abstract written for the cluster changed after this run (the layers
beside the inner-edge pins), which the tile's own sign-off does not read.
