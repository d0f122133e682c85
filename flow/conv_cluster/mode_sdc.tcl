# conv_cluster constraints of one mode, as signed off, for the hand-off

# As for the tile, the written file names the register from which each port
# budget counts, so it reads without /opt/signoff/sdc.tcl. The mode is the
# file in CLUSTER_SDC, whose name the written file keeps. Corners and tree
# are those of the route stage.
set cluster_corners {SS FF}
set cluster_from final/conv_cluster
set ::clock_tree_built 1
source flow/conv_cluster/setup.tcl

file mkdir $build/views
write_sdc $build/views/[file tail $::env(CLUSTER_SDC)]
