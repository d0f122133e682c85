Tile placement: the psum read path
==================================

The first placed tile (run tile-place-1, commit a070f59, ``make place-tile``)
missed setup at SS by 32.6 ps, TNS -110.9 ps. Every failing path had the
same shape::

    Startpoint: u_ps_sram1.u_macro
    Endpoint: u_output.u_psum.w_sums_q[71]$_DFF_P_
             -32.58   slack (VIOLATED)

The psum bank's read data (about 240 ps clock-to-output with the 10%
derate that a typical-only view carries) went straight into the 24-bit
add of a middle or last pass. Synthesis alone also named the QUANT
register feeding the scale multiply, since the register file sits far from
the output stage.

The fix registers the bank's read data before the add (one more stage in
the psum path) and gives the output stage its own copy of SCALE and SHIFT,
taken every cycle. A middle pass's write-back reaches the bank five cycles
after its read, and the same address is read again only eight or more
events later, so no forwarding is needed. The layer registers refuse writes
while a job runs, so the copy always equals the register when it is used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - tile-place-1
     - a070f59
     - -32.6
     - -110.9
     - 38,200
   * - tile-place-2
     - e505020
     - +34.8
     - 0
     - 38,544

The cluster bench gave the same results before and after, and a bench of
the psum store alone measured the same cycles per pair-done event (4, 4, 8
and 4 for the only, first, middle and last pass at 8 lanes). The worst path
after the change is the scale multiply, ``w_sums_q`` to ``x_products``, at
+34.8 ps.
