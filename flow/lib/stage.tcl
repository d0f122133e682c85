# Stage handling shared by every block: settings, loading, saving, reports

# Settings that the database does not keep
proc stage_settings {} {
    global kit_dir kit_dont_use
    source $kit_dir/setRC.tcl
    set_dont_use $kit_dont_use
    set_routing_layers -signal M2-M6 -clock M4-M6
}

# Open the database that a stage saved, with the functional constraints.
# Ports named in free lose their case analysis: a scan enable held constant
# would be left out of every repair, and its tree's slews would grow unseen.
proc stage_open {build stage sdc {free {}}} {
    read_db $build/$stage.odb
    stage_settings
    read_sdc $sdc
    foreach port $free {
        unset_case_analysis [get_ports $port]
    }
}

proc stage_save {build stage} {
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# The notch is the block's only hard placement blockage
proc notch_box {} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

# Cells, macros and taps over the L-shaped outline, in percent; fill and
# decap cells are left out
proc utilization_over_l {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set area [expr {double([$die dx]) * [$die dy]}]
    set notch [notch_box]
    if {[llength $notch]} {
        lassign $notch x0 y0 x1 y1
        set area [expr {$area - double($x1 - $x0) * ($y1 - $y0)}]
    }
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    }
    return [expr {100.0 * $used / $area}]
}

# Timing and size figures of a stage, printed and written to reports/
proc stage_report {build stage} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set buffers 0
    set registers 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        if {[string match *TAPCELL* [$master getName]]} continue
        incr cells
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        set name [$master getName]
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
        if {[string match BUF* $name]} { incr buffers }
        if {[string match DFF* $name] || [string match SDF* $name]} { incr registers }
    }
    set lines [list \
        "stage $stage" \
        [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        [format "hold_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        "cells $cells" \
        [format "cell_area_um2 %.0f" [expr {$area / pow([$block getDefUnits], 2)}]] \
        "buffers $buffers" \
        "registers $registers" \
        [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]] \
        [format "utilization_over_l_pct %.1f" [utilization_over_l]]]
    file mkdir $build/reports
    set channel [open $build/reports/$stage.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/$stage.paths.txt
    report_tns
    report_wns
}

# Clock latency and skew at every corner, printed and written to reports/.
# The mean register latency comes from the sign-off procedure that the constraints
# source for their port budgets.
proc clock_report {build stage} {
    file mkdir $build/reports
    set text ""
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        append text "corner $scene\n"
        with_output_to_variable latency {report_clock_latency -scenes $scene -digits 1}
        with_output_to_variable setup {report_clock_skew -scenes $scene -digits 1}
        with_output_to_variable hold {report_clock_skew -hold -scenes $scene -digits 1}
        append text $latency $setup $hold
        foreach clock {core_clk ring_clk} {
            append text [format "%s mean register latency %.1f ps\n" $clock [mean_clock_arrival $clock $scene]]
        }
    }
    set channel [open $build/reports/$stage.clock.txt w]
    puts $channel $text
    close $channel
    puts $text
}
