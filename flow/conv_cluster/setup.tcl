# Cluster session, from the netlist or from the stage named in cluster_from,
# at the corners in cluster_corners (the slow one alone by default)

source flow/lib/kit.tcl
source flow/conv_cluster/tile_outline.tcl
set build $::env(CLUSTER_BUILD)
file mkdir $build
set_thread_count $::env(PNR_THREADS)

# Each corner with the tile's own view last
if {![info exists cluster_corners]} {
    set cluster_corners {SS}
}
if {[llength $cluster_corners] > 1} {
    define_corners {*}[string tolower $cluster_corners]
    foreach corner $cluster_corners {
        foreach lib [concat [kit_liberty $corner] $::env(TILE_LIB_$corner)] {
            read_liberty -corner [string tolower $corner] $lib
        }
    }
} else {
    foreach lib [concat [kit_liberty $cluster_corners] $::env(TILE_LIB_$cluster_corners)] {
        read_liberty $lib
    }
}

if {$cluster_from eq "netlist"} {
    foreach lef [concat [kit_lefs] $::env(TILE_LEF)] {
        read_lef $lef
    }
    read_verilog $::env(CLUSTER_SYNTH_NETLIST)
    link_design conv_cluster
} else {
    read_db $build/$cluster_from.odb
}

read_sdc $::env(CLUSTER_SDC)
source $kit_dir/setRC.tcl

# Signal wires are priced on M5 before global routing: the top's long nets
# run on M5 to M7, and at the kit's default, which is 1.7 times as
# resistive, slew repair put two or three buffers on every net from one
# pocket to the next
set_wire_rc -signal -layer M5

# The kit gives M8 and M9 no resistance, which stops any analysis of the
# grid's drop; these are its extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_dont_use $kit_dont_use

# Signals on M1 to M7; M8 and M9 carry only the grid
proc cluster_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
if {$cluster_from ne "netlist"} {
    cluster_layers
}

# Share of each layer's free tracks that the global route may fill: what
# detailed routing filled in 99% of the 5 um windows of the spine column
# that it left without a marker on that layer, in the first routed cluster
# (scripts/layer_use.py on cluster-route-4 against cluster-signoff-2's
# markers: M2 67%, M3 59%, M4 77%, M5 69%, M6 83%, M7 79%; windows with
# markers had a median of 72%, 62%, 82%, 66%, 79% and 79%). With the kit's
# full capacity, that cluster's global route converged to one overflowing
# edge and detailed routing left 96,000 markers.
proc cluster_route_capacity {} {
    foreach {layer adjustment} {M2 0.35 M3 0.40 M4 0.25 M5 0.30 M6 0.20 M7 0.20} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Hard placement blockages over the spine between pockets, kept as a list of
# boxes in a property of the block, so that the clock tree can lift them
# while it places the trunk and put them back after
proc spine_blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    odb::dbBlockage_create $block {*}$box
    set property [odb::dbStringProperty_find $block spine_blockages]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block spine_blockages [list $box]
    } else {
        $property setValue [concat [$property getValue] [list $box]]
    }
}

proc lift_spine_blockages {} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block spine_blockages]
    set boxes [$property getValue]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
            odb::dbBlockage_destroy $blockage
        }
    }
    return $boxes
}

proc restore_spine_blockages {boxes} {
    set block [ord::get_db_block]
    foreach box $boxes {
        odb::dbBlockage_create $block {*}$box
    }
}

# Write the stage's database, DEF and a copy of the constraints
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_sdc $build/$name.sdc
}

# Timing and size of a stage, printed and written to reports/
proc cluster_report {name} {
    global build
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set hold_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
        incr cells
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
        }
    }
    set lines [list \
        "stage $name" \
        [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        "cells $cells" \
        "hold_cells $hold_cells" \
        [format "cell_area_um2 %.0f" [expr {$area / pow([$block getDefUnits], 2)}]]]
    file mkdir $build/reports
    set channel [open $build/reports/$name.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/$name.setup.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/$name.hold.txt
}
