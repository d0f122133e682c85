# conv_tile: views and corner shared by every stage

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

set block conv_tile
set build build/conv_tile
if {[info exists ::env(TILE_BUILD)]} {
    set build $::env(TILE_BUILD)
}
set sdc constraints/conv_tile.func.sdc
set_thread_count $::env(PNR_THREADS)

# Slow corner for setup
foreach lib [kit_liberty SS] {
    read_liberty $lib
}
