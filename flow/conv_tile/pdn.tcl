# conv_tile power grid: M1 and M2 rails, M5 and M6 stripes, supply pins on M6
#
# The base stripes repeat every 5.4 um on M5 and M6. Extra straps halve that
# pitch over the multiply-accumulate columns, whose multiplier rows draw the
# most current, on M6 over both arms, and at the reflex corner, where the
# notch cuts the M6 stripes of the south arm short and the centre's logic is
# densest.

source flow/conv_tile/setup.tcl
stage_open $build floorplan $sdc

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $m5_stripes m5_offset m5_width m5_spacing m5_pitch
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513

# Denser straps, placed halfway between the base stripes. Columns and bands
# come from the macros: a multiply-accumulate column lies between the two
# banks of a lane pair, the arms are as deep as the activation banks, and
# the reflex corner is the channel beside the notch's inner edge.
set db_block [ord::get_db_block]
set dbu [$db_block getDefUnits]
set die [$db_block getDieArea]
set height [expr {double([$die yMax]) / $dbu}]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
set notch_top [expr {double($notch_y1) / $dbu}]

# The reflex corner's channel lies beside the notch's inner edge
if {$notch_x0 == [$die xMin]} {
    set channel_x0 [expr {double($notch_x1) / $dbu}]
    set channel_x1 [expr {$channel_x0 + 16.0}]
} else {
    set channel_x1 [expr {double($notch_x0) / $dbu}]
    set channel_x0 [expr {$channel_x1 - 16.0}]
}

proc strap_set {layer width spacing from to base} {
    set first [expr {$base + 2.7 + ceil(($from - $base - 2.7) / 5.4) * 5.4}]
    set count [expr {int(floor(($to - $first) / 5.4)) + 1}]
    if {$count > 0} {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch 5.4 \
            -offset $first -number_of_straps $count
    }
}

set banks {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set box [$inst getBBox]
        if {[$box yMin] == 0} { lappend banks [list [$box xMin] [$box xMax] [$inst getOrient]] }
    }
}
set banks [lsort -integer -index 0 $banks]
foreach {left right} $banks {
    if {$right eq ""} break
    set from [expr {double([lindex $left 1]) / $dbu}]
    set to [expr {double([lindex $right 0]) / $dbu}]
    strap_set M5 0.12 0.072 $from $to 0.3
}
strap_set M5 0.12 0.072 $channel_x0 $channel_x1 0.3
set depth 42.0
strap_set M6 0.288 0.096 0 $depth 0.513
strap_set M6 0.288 0.096 [expr {$height - $depth}] $height 0.513
strap_set M6 0.288 0.096 $notch_top [expr {$notch_top + 16.0}] 0.513

# Cut pitch on the stacked vias, so that their cuts keep the spacing of the
# rule deck and not the tighter default of the via generator
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.322}

# SRAMs: their supply pins are M4 rails across the macro, joined to M5
# straps laid over it every 2.7 um, which join the core grid's M6 stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} \
    -halo {0 0 0 0} -default
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch {0.078 0.322}

pdngen

# Supply pins: the M6 stripes alone. The grid generator also makes pins of
# rail and strap ends on the die edge, where the cluster connects nothing.
foreach net {VDD VSS} {
    set bterm [$db_block findBTerm $net]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus FIRM
}

check_power_grid -net VDD
check_power_grid -net VSS
stage_save $build pdn
