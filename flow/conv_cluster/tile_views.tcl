# Tile views for the cluster: one corner's Liberty a session, and the abstract

source flow/lib/kit.tcl
set_thread_count $::env(PNR_THREADS)
set corner $::env(TILE_VIEW_CORNER)
set out [file dirname $::env(TILE_LEF)]
file mkdir $out

# One corner only: with several loaded, every view gets the slow corner's
# clock-to-output
foreach lib [kit_liberty $corner] {
    read_liberty $lib
}
read_db $::env(TILE_DB)

# No driving cell on the ports: one on the clock port would be counted into
# every arc of the view. The clocks are propagated, so that the view carries
# the tile's own tree delay for the cluster's tree to balance against.
set timing_views 1
set ::clock_tree_built 1
read_sdc $::env(TILE_VIEW_SDC)
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name conv_tile_[string tolower $corner] $::env(TILE_LIB_[string toupper $corner])

# The tile keeps its own router out of the notch with obstructions, which
# the abstract must not carry: the notch belongs to the cluster. They are
# the obstructions in a corner of the die that no row touches, and they are
# dropped here only.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dropped 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set corner_x [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
        set corner_y [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
        if {!$corner_x || !$corner_y} continue
        set rows 0
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMin] < [$box xMax] && [$rbox xMax] > [$box xMin] && [$rbox yMin] < [$box yMax] && [$rbox yMax] > [$box yMin]} {
                incr rows
                break
            }
        }
        if {!$rows} {
            odb::dbObstruction_destroy $obstruction
            incr dropped
        }
    }
    puts "tile views: $dropped notch obstructions left out of the abstract"
    write_abstract_lef $::env(TILE_LEF)
}
