Trial synthesis and the lane count
==================================

The tile was synthesized at the slow corner with the functional
constraints (``make synth-tile``, commit e505020) at ``LANES`` = 8 and, for
comparison, at ``LANES`` = 6 (``make TILE_PARAMS="LANES 6" synth-tile`` into
a separate build folder). Buffers and the twelve (or ten) SRAMs are not
counted.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Clock gates
     - SLVT
   * - 8
     - 35,781
     - 10,562
     - 169
     - 9.0%
   * - 6
     - 30,802
     - 9,160
     - 137
     - 8.9%

The plan's estimate was 24,000 cells per tile. Each lane costs about 2,500
cells (its MAC unit, fetch and issue logic, and its share of the staging
buffer and pair-done buffer), and the rest of the tile, about 15,800 cells,
does not depend on the lane count. Most of that is storage the
specification requires: the output stage's double staging buffer (1,792
bits), the psum store's three pair-done entries (1,152 bits), the result
queue (896 bits), the four-beat load queue (1,096 bits), and the address
generator with its look-ahead walker (about 3,500 cells).

No lane count in the accepted range of 6 to 10 comes near 24,000: 6 lanes
is 28% over and 8 lanes 49% over. We keep ``LANES`` = 8, the planned value,
because 6 lanes would still be far off while giving up a quarter of the
throughput and the 96 SRAMs of the full-size cluster. The planned size of a
tile should read about 36,000 cells after synthesis and about 39,000 after
placement, and the top's about 27,000. These are within the limits' cell
ceilings (48,000 for the tile and 28,000 for the top), which stay as they
are.
