# Copy of the placed tile with its die 20 um taller, so the same cells fill
# about 48% of the L. Run by the layout tool with GOOD_DB and BAD_DB set.

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [ord::microns_to_dbu 20.0]}]
$block setDieArea $taller
write_db $::env(BAD_DB)
