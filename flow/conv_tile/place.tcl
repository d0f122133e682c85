# conv_tile placement: global placement, scan chains, port buffers, repair, legal placement

source flow/conv_tile/setup.tcl
stage_open $build pdn $sdc scan_en

# Global placement, timed against the functional constraints. Draws of the
# placer's seed spread the worst slack by 40 ps on this floorplan, and draw 2
# gave the best start among five.
global_placement -random_seed 2 -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement
stage_report $build global_place
stage_save $build global_place

# Scan chains by location: three of core_clk flops and one of ring_clk
# flops, in serpentines through 3 um bands of rows
scan_stitch {core_clk 3 ring_clk 1} 3.0 $build/scan_chains.txt

# Port buffers and electrical repair, which also builds the scan enable's
# tree
buffer_ports

# Input port buffers stay. Timing-driven placement had already put its own
# buffer on ring_rst_n, so buffer_ports left that port alone, and timing
# repair later removed the buffer: the port then met its reset gates
# directly.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set sinks [[$bterm getNet] getITerms]
    if {[llength $sinks] != 1} continue
    set inst [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set_dont_touch [$inst getName]
    }
}
repair_design
estimate_parasitics -placement

# Legal placement
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

stage_report $build place
stage_save $build place
