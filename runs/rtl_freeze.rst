RTL freeze
==========

The RTL is frozen at 859c7a8, the last commit that changed ``rtl/``. From
here on an RTL change needs a reason from a report, a review row or a
failing test, and each one is recorded in ``runs/`` with that reason.

What the freeze rests on
------------------------

* The tile went from RTL to GDS by ``make gds-tile views-tile`` and signs off
  whole: ``SIGNOFF PASS conv_tile: 27 passed`` (run tile-signoff-3, from a
  clean checkout of da72386; tile_signoff.rst).
* Coverage from the cluster bench: the tile's RTL at 100% of lines (1,023
  of 1,023) and branches (466 of 466) in tile-signoff-3, the whole
  cluster's at 100% of lines (1,143 of 1,143) and branches (532 of 532) in
  cluster-signoff-2. Coverage joins CI from here: the tile's function job
  takes it, and the cluster's coverage runs as a job of its own beside the
  mutants. A fresh clone of 393fdae with an empty HOME passed all nine CI
  checks in 14 min 9 s, the cluster's function and mutants the longest at
  846 s.
* Mutants after the bench's new checks (36d2809): 29 of 30 at the cluster,
  20 of 20 in control logic, in cluster-signoff-2. The survivor, the psum
  store's term of the tile's busy flag (``psum_busy`` stuck at 0), is
  equivalent: the output stage stays busy from before the last
  partial-sum event until after the psum pipeline has emptied, so the
  term never alone decides the flag.
* The cluster went from RTL to a GDS by the scripted flow, with its detailed
  routing not closed (cluster_pockets.rst), and ran its sign-off without
  drc (cluster_signoff.rst).
* The project's own checks on these netlists: scan shift through every
  chain of both levels (the cluster's chains of 32,569, 32,695, 32,638 and
  810 flops, 0 mismatches), the four-state check of control outputs after
  reset, BIST on all 96 SRAMs of the cluster netlist (96 of 96 pass; the
  faulty-bank case fails exactly the 64 activation banks), and each with its
  bad case.

Open items that may still call for RTL
--------------------------------------

The cluster's worst setup paths on its global routes are the load queue's
read select and the merge stage's grant and select, each fanning out to a
260-bit multiplexer across a pocket (-161.6 ps after repair in one pass,
-368.2 ps in the next). They are set down as a layout problem first: the
pockets' wiring does not fit beside the spine, and the selects run as
chains of slew buffers across it. Should the layout not close them,
registering each select per notch side is the RTL change they call for,
and it would come with those report lines.

Outline
-------

The tile's outline, with the routed cell area, at 52% over the L:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 156.006 x 194.670 um
   * - Notch
     - 40.000 x 70.000 um at the south-west corner (the cluster mirrors the
       left column, so every notch faces the spine)
   * - L area
     - 27,570 um²
   * - Cells, taps and SRAMs after routing
     - 14,295 um², 51.9% of the L
   * - die_area_um2
     - 30,369.7 (sign-off figure of tile-signoff-3)

Change after the freeze: rounding mode (release 1.1)
----------------------------------------------------

The tile's RTL changed after the freeze for the first time at 416d653,
because the specification changed for release 1.1. ``QUANT`` gains bit 21,
``ROUND_EVEN``. At 0, its reset value, a tie in the requantization rounds
up as before, and at 1 it rounds to the even kept value. The interface
document (*Rukbat-CT cluster interface*) gives the field in the register map
under *Registers of a tile* and the rule with worked ties under
*Convolution*. The specification (*Rukbat-CT convolution cluster*) says how
the output stage builds it under *Psum store and output stage*. A write of
``QUANT`` during a job is still refused, so a job keeps the mode it started
with.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/tile/tile_regs.v``
     - ``quant`` grows to 22 bits, bit 21 is written and read back over the
       ring and leaves as ``cfg_round_even``
   * - ``rtl/tile/out_stage.v``
     - the first dropped bit rounds up in half-up mode, and in half-to-even
       mode only when a lower dropped bit is set or the kept value is odd
   * - ``rtl/tile/tile_output.v``
     - passes ``cfg_round_even`` to the output stage
   * - ``rtl/tile/conv_tile.v``
     - wires ``cfg_round_even`` from the registers to the output side

The top's RTL does not change. The reference model took the mode in
36ba7d1, and the bench's rounding test (8154779 and the bench commits after
it) runs every ``SHIFT`` in both modes, with ties of even and odd kept
values, the saturation ties at 126 and 127 and a refused write of
``ROUND_EVEN`` during a job. Both simulators draw the same 388 even and 325
odd ties (276bfb6).

The change reaches the layout by ECO, not by a new layout. Release 1.0's
routed tile is rebuilt from d611fd9, and ``flow/conv_tile/eco.tcl`` patches
the netlist synthesized from the changed RTL into it. Pins, outline and
clock tree stay as released, and the new register is the one flop that the
tile gains outside the spare sets. The ECO document (*ECO stages*) gives
the stages in full.

Change after the freeze: saturation flag (release 1.2)
------------------------------------------------------

The tile's RTL changed after the freeze a second time, because the
specification added ``STATUS`` bit 5, ``SAT``, for release 1.2. The flag
tells the software that a layer's ``SCALE`` and ``SHIFT`` lost range: it is
set when the output stage clamps one of the job's results to 127, cleared
by an accepted ``CTRL.START`` and by the core reset, and left alone by reads,
refused starts and BIST. The interface document gives it under *Registers
of a tile* and *Saturation flag*, and a row of its conflict table. The tree
keeps the frozen RTL; the change is the patch ``eco/1_2/change.patch`` on
release 1.1's copy.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/tile/out_stage.v``
     - each requantizer gives its clamp condition; the four are registered
       with the results on ``r_clk`` and leave, qualified by ``r_valid``,
       as ``saturated``
   * - ``rtl/tile/tile_output.v``
     - passes ``saturated`` out
   * - ``rtl/tile/conv_tile.v``
     - wires it to the registers as ``result_saturated``
   * - ``rtl/tile/tile_regs.v``
     - the flag on the ungated clock, cleared by the core reset and the job
       start pulse, read as ``STATUS`` bit 5

The first version set the flag from the clamps in their own cycle. The
clamps arrive too late for any gate between them and a flop, so the
conditions are registered first and the flag is set a cycle later
(``runs/tile_metal_eco.rst``). The reference model and the bench's
``saturation`` test came from the documents, written apart from the RTL.
The change reaches the layout by a metal-only ECO on spare cells
(*ECO stages*).
