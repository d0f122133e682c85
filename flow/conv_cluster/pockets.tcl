# Global placement of the cluster with the tiles taken out; never saved

set cluster_from pdn
source flow/conv_cluster/setup.tcl

set block [ord::get_db_block]

# The placer would find no room for the pockets inside the tiles' bounding
# boxes
source flow/conv_cluster/cut_out.tcl
set tiles [cut_out_tiles]
puts "pockets: [llength $tiles] tiles taken out"

global_placement -timing_driven -density 0.3 -skip_io

# Places for place.tcl, cell centres in database units
set places [open $build/pockets.places w]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    puts $places "[list [$inst getName]] [$box xCenter] [$box yCenter]"
}
close $places
