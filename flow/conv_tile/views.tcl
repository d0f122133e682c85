# conv_tile hand-off views of the routed tile, one corner a session
#
# With several corners loaded, every timing view gets the slow corner's
# clock-to-output, which hides hold at the cluster. The views are written
# without the ports' driving cells, since one on the clock port would be
# counted into every arc.

set corner $::env(VIEW_CORNER)
set tile_corners $corner
set ::clock_tree_built 1
set timing_views 1
source flow/conv_tile/setup.tcl
set views $build/views
file mkdir $views

read_db $build/final/conv_tile.odb
stage_settings
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/final/conv_tile.spef

write_timing_model -library_name conv_tile_[string tolower $corner] $views/conv_tile.[string tolower $corner].lib
report_clock_latency -digits 1

# With the slow corner: netlist, parasitics and constraints as the
# cluster's flat timing reads them, and the abstract
if {$corner eq "SS"} {
    write_verilog $views/conv_tile.v
    file copy -force $build/final/conv_tile.spef $views/conv_tile.spef
    write_sdc $views/conv_tile.sdc

    # Abstract with the L outline. The tile keeps its own router out of the
    # notch with obstructions, which the abstract must not carry, since the
    # notch belongs to the cluster: the corner stays empty of every shape.
    set block [ord::get_db_block]
    lassign [notch_box] x0 y0 x1 y1
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $views/conv_tile.lef
}
