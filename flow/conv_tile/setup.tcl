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

# Corners: the slow one alone, unless the stage names more before it
# sources this file. Setup is repaired at SS and hold at FF.
if {![info exists tile_corners]} {
    set tile_corners SS
}
if {[llength $tile_corners] > 1} {
    define_corners {*}[string tolower $tile_corners]
    foreach corner $tile_corners {
        foreach lib [kit_liberty $corner] {
            read_liberty -corner [string tolower $corner] $lib
        }
    }
} else {
    foreach lib [kit_liberty $tile_corners] {
        read_liberty $lib
    }
}

# M5 stripes of the grid, a VDD and VSS pair every 5.4 um: offset, width
# and spacing. The load pins on M5 keep off their tracks.
set m5_stripes {0.3 0.216 0.072 5.4}
