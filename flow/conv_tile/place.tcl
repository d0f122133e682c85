# conv_tile placement: global placement, port buffers, repair, legal placement

source flow/conv_tile/setup.tcl
stage_open $build pdn $sdc

# Global placement, timed against the functional constraints
global_placement -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement
stage_report $build global_place
stage_save $build global_place

# Port buffers and electrical repair
buffer_ports
repair_design
estimate_parasitics -placement

# Legal placement
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

stage_report $build place
stage_save $build place
