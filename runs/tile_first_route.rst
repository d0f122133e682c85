Tile routed to GDS
==================

The tile went from the synthesized netlist (35,793 cells, 10,562 flops) to a
routed database, GDS and hand-off views in one scripted pass
(``make route-tile gds-tile views-tile``), about five minutes on eight
threads. Two passes decided something.

First pass (tile-route-1)
-------------------------

Sign-off (``--only placement,grid,macros,electrical,slack,routing,clocks``)
passed everything but one check::

   PASS  slack        36 of 36 items passed, 366 s
   PASS  routing      6 of 6 items passed, 634 s
   PASS  clocks       16 of 16 items passed, 1205 s
   FAIL  electrical   11 of 13 items passed, 364 s
           fail slew/func/SS: 10 pins over; worst rebuffer3589/A 0.3953 ns (at most 0.32), rebuffer3590/A 0.3952 ns (at most 0.32)
   figures: ... setup_slack_ns=0.022737 hold_slack_ns=0.00522

All ten pins were on the scan enable's tree, an INVx1 driving nine INVx4.
The SDC holds ``scan_en`` constant in both modes, so the flow's timer gave
the tree no slew and the setup repair, which sizes for area where slack
allows, had shrunk its first inverter. The flow now lifts that case
analysis on ``scan_en`` in every layout stage, and the repairs keep the
tree within the limits. The sign-off SDC is unchanged.

Second pass (tile-route-2)
--------------------------

This pass also takes the chains leaf by leaf after the clock tree (see the
clock tree record).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Cell area (um2)
     - Over the L
   * - Placement
     - +30.4
     - 0
     - +6.3
     - 38,568
     - 6,781
     - 53.5%
   * - Clock tree and repair
     - +16.7
     - 0
     - +5.1
     - 40,601
     - 7,102
     - 54.7%
   * - Global route and repair
     - +14.2
     - 0
     - +9.0
     - 41,515
     - 7,163
     - 55.0%
   * - Final, extracted
     - +23.7
     - 0
     - +7.9
     - 41,515
     - 7,163
     - 55.0%

Global routing used 16.5% of the M2 to M6 tracks and ended with no
overflow; detailed routing took 23 s and ended with no violation. The
first pass's sign-off read 7 ps more setup slack than the flow, and the
same hold.

Clock figures after routing, from the flow's report and an openroad session
on the final DEF and SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk`` mean register latency
     - 221 ps
     - 137 ps
   * - ``core_clk`` register latencies
     - 194 to 236 ps
     - 120 to 148 ps
   * - Port registers (541 on ``core_clk``), farthest from the mean
     - 13.1 ps
     - 11.0 ps
   * - ``ring_clk`` mean register latency
     - 119 ps
     - 76 ps

Sign-off on this pass (``--only electrical,slack,antenna,drc,lvs``)::

   PASS  lvs          7 of 7 items passed, 244 s
   PASS  electrical   13 of 13 items passed, 424 s
   PASS  slack        36 of 36 items passed, 427 s
   PASS  drc          3 of 3 items passed, 893 s
           note: the deck ran on 58 of the die's 288 windows; --seed draws others
           note: 31326 markers lie in 11 rules that stock blocks break too, and are not judged
   figures: period_ns=0.937 setup_slack_ns=0.027725 hold_slack_ns=0.007703

The clocks check passes too (16 of 16 items): registers' mean arrival
0.222 ns at SS, 0.168 ns at TT and 0.139 ns at FF, clock skew 0.029 ns,
port registers within 0.014 ns of the mean, and 32.5 ps of clock slew
against a limit of 60. The same layout also passes ``structure``, ``crossings`` (chains end on no
synchronizer's first stage), ``equiv`` and ``rtl``, which compare with
``scan_en`` at 0 and leave out ``scan_out``, and the early run on the
placed DEF passes ``sdc``, ``constrained``, ``exceptions`` and the taps.
Antenna is not applicable, since the kit has no antenna rules. The
fakerams, which ship no layout, are black boxes in the GDS.

Open
----

* The tile reads 55.0% over the L after routing, against the
  specification's 52%: clock buffers, hold buffers and repair added 380 um2
  to the 6,781 um2 placed. At the same width, 52% needs a die 186.84 um
  high (an L of 27,534 um2) in place of 177.12 um.
* The ``core_clk`` insertion at FF is 137 ps, where the plan expected about
  80 ps; the cluster's tree has to take the tile's latency from the views.
* Not run here: the bench and netlist simulations, power and IR, and DRC
  on the 230 windows that the deck did not draw.
