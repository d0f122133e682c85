# conv_tile placement: global placement, port buffers, repair, legal placement

source flow/conv_tile/setup.tcl
stage_open $build pdn $sdc

# Global placement, timed against the functional constraints. Five draws of
# the placer's seed spread the worst slack over 40 ps; draw 2 was the best.
global_placement -random_seed 2 -timing_driven -routability_driven -density 0.60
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
