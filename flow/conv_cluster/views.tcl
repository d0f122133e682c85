# conv_cluster hand-off views of the routed cluster, one corner a session
#
# With several corners loaded, every timing view gets the slow corner's
# clock-to-output, which hides hold at the chip. Each session loads one
# corner's Liberty, the tile's view of that corner among them.

set corner $::env(VIEW_CORNER)
set cluster_corners $corner
set cluster_from final/conv_cluster
set ::clock_tree_built 1

# The cluster's constraints give the ports their drivers, and the timing
# model may count a driver on the clock port into every arc. As with the
# tile, the views are written without them: set_driving_cell does nothing
# while the constraints are read.
rename set_driving_cell driving_cell_of_constraints
proc set_driving_cell {args} {}
source flow/conv_cluster/setup.tcl
rename set_driving_cell ""
rename driving_cell_of_constraints set_driving_cell

set_propagated_clock [all_clocks]
read_spef $build/final/conv_cluster.spef

set views $build/views
file mkdir $views
write_timing_model -library_name conv_cluster_[string tolower $corner] $views/conv_cluster.[string tolower $corner].lib
report_clock_latency -digits 1

# With the slow corner: the netlist and the abstract
if {$corner eq "SS"} {
    write_verilog $views/conv_cluster.v
    write_abstract_lef $views/conv_cluster.lef
}
