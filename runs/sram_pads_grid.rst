SRAM pads on the M4 grid
========================

The tile's power grid lands its M5 stripes on the SRAMs' M4 supply pins
through five-cut M4-M5 vias, 6,575 of them over the twelve SRAMs. Each
supply pin of the fakeram abstract is 0.096 um high, from one 24 nm grid
line to another, and the via's cut row sits on the pin's centre line,
12 nm off the nearest M4 track. Release 1.1 cut the pads from 0.096 um to
0.072 um, centred on the cuts, to clear M4.W.3 at the cluster, where the
SRAMs are empty cells and the pads stand alone. That height is not in the
M4 width table (0.024, 0.120, 0.216, 0.312, 0.408 um), which M4.W.4 of the
rule manual also gives, and its edges fall 12 nm off the 24 nm grid. The
deck checks neither: M4.W.4 is not coded, and its grid section is switched
off.

Shapes
------

We worked the shapes out on one fakeram7_256x32 with the grid's vias on
all 110 of its supply pins (pads-cells), then tried the two shapes that
are on the grid and in the table on copies of release 1.1's routed tile
(pads-windows). Each candidate GDS was run through the kit's deck, as
sign-off strips it, in two views of every SRAM: as the cluster reads it
(SRAM empty) and with the SRAM's M4 pins drawn from its LEF. The LEF view
always holds the abstract's own markers, for example M4.S.2 where a signal
pin ends 24 nm from a supply pin (712 on the tile's SRAMs), and these do
not move with the pad. ``make check-sram-pads`` measured the rest. Pad
spans are given across M4, from the centre of the cut row, with the pin
at -48 to +48 nm. Rows marked (cells) count markers on the one SRAM's 110
vias, the others on the tile's 6,575.

.. list-table::
   :header-rows: 1

   * - Shape
     - Pad (nm)
     - Grid
     - Width table
     - Deck, SRAM empty
     - Deck, LEF pins
     - Within the pin
   * - 0.096, release 1.0
     - -48 to +48
     - yes
     - no
     - M4.W.3 13,150
     - none
     - yes
   * - 0.072 centred, release 1.1
     - -36 to +36
     - no
     - no
     - none
     - none
     - yes
   * - 0.072 moved 12 nm (cells)
     - -24 to +48
     - yes
     - no
     - none
     - none
     - yes
   * - 0.120 centred (cells)
     - -60 to +60
     - no
     - yes
     - none
     - M4.AUX.3 440
     - no
   * - 0.120 moved 12 nm
     - -48 to +72
     - yes
     - yes
     - none
     - M4.AUX.3 13,150
     - no
   * - 0.216 moved 12 nm (cells)
     - -96 to +120
     - yes
     - yes
     - none
     - M4.W.3 220, M4.AUX.3 440
     - no
   * - 0.024 on the cuts (cells)
     - -12 to +12
     - no
     - yes
     - none
     - none
     - yes
   * - 0.024 on a track, cuts in place (cells)
     - 0 to +24
     - yes
     - yes
     - V4.AUX.1 550
     - none
     - yes
   * - two 0.024 bars (cells)
     - -24 to +24
     - yes
     - no (0.048 merged)
     - M4.W.3 220
     - none
     - yes
   * - 0.024, via moved 12 nm onto the track
     - 0 to +24, cuts 0 to +24
     - yes
     - yes
     - none
     - none
     - yes

No shape broke the V4 enclosure rule (V4.M4.EN.1), but the on-track bar
over cuts left in place leaves every cut half outside the pad
(V4.AUX.1). The nearest SRAM signal
pin is 0.820 um from every pad, because the grid's stripes start at least
0.844 um inside the macro and the abstract's signal pins lie in its first 24 nm.
The nearest pad of another via is 0.297 um (0.096), 0.320 um (0.072),
0.274 um (0.120) and 0.367 um (0.024 on the track) away.

A pad of 0.120 um or more is in the table but cannot stay inside the
0.096 um pin. Where it sticks out, the pad and the pin make one bent M4
shape (M4.AUX.3, and the LEF's RECTONLY), and it reaches into the M4
obstruction that covers the rest of the SRAM. The sign-off command cannot
show this at either level: at the cluster the pin is not drawn, and at the
tile every M4 marker within the SRAM's pins is counted as the abstract's.

Fix
---

The one shape that meets every rule is the kit's own VIA45 enclosure: a
pad of one track (0.024 um) centred on an M4 track, with 28 nm of M4
beyond the outer cuts along the track and none across. The cuts must be on
the track too, so the whole via moves 12 nm, and the cuts stay at least
24 nm inside the pin. In the cells, moving the cuts alone left the last
cut of a stripe 1 nm outside its M5 (10 V4.AUX.1 markers), so the script
moves the via's M5 shape with it. The change list line for release
1.2 is::

   pads M4 0.024 track

On a copy of release 1.1's tile the script reported::

   eco_pad_height: 6575 pads of VIA45_1_5_58_58_M4_72 on macros now 0.024 um across on M4, as via VIA45_1_5_58_58_M4_72_M4_24
   eco_pad_height: 6575 vias of VIA45_1_5_58_58_M4_72_M4_24 moved 0.012 um onto the nearest M4 track

and ``make check-sram-pads`` passed on its DEF::

   sram pads: 6575 pads on 12 SRAMs (6575 of 0.024 um)
   sram pads: nearest SRAM signal pin 0.820 um, nearest other pad 0.367 um
   sram pads: PASS

The existing line ``pads M4 0.072`` writes the same database as before:
applied to release 1.0's tile by both versions of the script, the DEF and
the database were byte-identical. ``make check-sram-pads-bad`` fails a pad
24 nm from a signal pin on the spacing rule and release 1.0's 0.096 um pad
on the width table and M4.W.3. On release 1.1's own DEF the check fails,
as it must, on the width table and the grid (6,575 pads each).

Not run
-------

The ECO stage was not rerun with the new line, so 1.2's tile has not been
built, and LVS, IR and the router's own check have not seen the moved
vias. The cluster's drc was not run with the new tile GDS. The tile's
sign-off drc passed on the trial's GDS (pads-tile-drc, 3 of 3 items in
925 s, with 39,996 stock markers as on release 1.1's tile). It holds the
GDS to the database, but it counts every M4 marker within the SRAM pins
as the abstract's, so it cannot judge the pads. The grid was checked in the tile's frame only. In
the cluster the tiles stand at a pitch of 198.990 um, and only u_tile0 and
u_tile7 sit on the cluster's 24 nm grid. The others are 6, 12 or 18 nm off,
with all of their M4, and the deck does not check this.
