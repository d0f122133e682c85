# conv_tile constraints of one mode, as signed off, for the hand-off

# The project's constraints take each port budget from the register nearest
# the tree's mean arrival, which /opt/signoff/sdc.tcl finds for them. The
# written file names that register, so it reads without sdc.tcl. Corners,
# tree and drivers are those of the final stage.
set mode $::env(VIEW_MODE)
set tile_corners {SS FF}
set ::clock_tree_built 1
source flow/conv_tile/setup.tcl

read_db $build/final/conv_tile.odb
stage_settings
read_sdc constraints/conv_tile.$mode.sdc

file mkdir $build/views
write_sdc $build/views/conv_tile.$mode.sdc
