# conv_tile metal-only ECO on a routed tile: spare cells wired by the
# change list, with every cell, fill and tap where the start has it

set tile_corners {SS FF}
set ::clock_tree_built 1
source flow/conv_tile/setup.tcl
source flow/lib/eco.tcl
source flow/conv_tile/eco_wires.tcl
source flow/conv_tile/eco_pads.tcl
source tools/layout_eco.tcl
set start_db $::env(ECO_START)
set changes [eco_changes $::env(ECO_CHANGES)]
file mkdir $build/reports

read_db $start_db
stage_settings
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Start state
set start [eco_snapshot]
set wires_before [eco_wire_table]
set m6_before [eco_layer_map M6]
set pins_before [eco_net_pins]

global_route -start_incremental
lassign [eco_apply_pins [dict get $changes pin]] lost gained
puts "eco: [dict size $lost] nets lost pins, [dict size $gained] nets took pins"
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "connect"} {
    write_verilog $build/connect.v
    exit
}

# Wire that led to pins which left their nets
set pruned {}
dict for {name entries} $lost {
    set boxes [lmap entry $entries {lindex $entry 1}]
    set gone [eco_prune [$block findNet $name] $boxes]
    puts "eco: $name lost [llength $entries] pins and [llength $gone] paths of wire"
    lappend pruned $name
}

# New branches. A net that had wire keeps it as its own fixed shapes and is
# routed from the new pins to its nearest old pin only; its other pins are
# off the net meanwhile. New nets are routed whole.
set branch {}
set whole {}
set off_pins {}
dict for {name entries} $gained {
    set net [$block findNet $name]
    set new_pins [lmap entry $entries {lindex $entry 0}]
    set old_paths [eco_wire_paths $net]
    if {![llength $old_paths]} {
        lappend whole $name
        continue
    }
    set sx 0
    set sy 0
    foreach iterm $new_pins {
        set box [$iterm getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set cx [expr {$sx / [llength $new_pins]}]
    set cy [expr {$sy / [llength $new_pins]}]
    set nearest ""
    set best 1e18
    foreach iterm [$net getITerms] {
        if {$iterm in $new_pins} continue
        set box [$iterm getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
        if {$d < $best} {
            set best $d
            set nearest $iterm
        }
    }
    if {$nearest eq ""} { error "eco: $name has no old pin to branch from" }
    set held_pins {}
    foreach iterm [$net getITerms] {
        if {$iterm in $new_pins || $iterm eq $nearest} continue
        lappend held_pins $iterm
        $iterm disconnect
    }
    # The old wire on the branch pin stays off the fixed shapes, since the
    # router finds no way into a pin under fixed metal, even its own net's
    set on_pin [eco_pin_boxes $nearest]
    set fixed {}
    foreach path $old_paths {
        if {![eco_boxes_touch [eco_path_boxes $path] $on_pin]} { lappend fixed $path }
    }
    set swire [eco_fixed_copy $net $fixed]
    odb::dbWire_destroy [$net getWire]
    dict set branch $name [list $old_paths $held_pins $swire]
    puts [format "eco: %s branches from %s/%s, %.1f um from its new pins" $name \
        [[$nearest getInst] getName] [[$nearest getMTerm] getName] [expr {$best / double([$block getDefUnits])}]]
}

# Route with every other net held
set routed [concat [dict keys $branch] $whole]
set hold {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $routed} continue
    lappend hold $net
}
set held [eco_hold $hold]
layout_net_layers $routed M2-M5
puts "eco: [llength $whole] new nets and [dict size $branch] branches routed, [llength $held] nets held"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_metal_route_drc.rpt -verbose 1
eco_release $held

# Old wire and new branch as one wire, and the pins back on their nets
dict for {name entry} $branch {
    lassign $entry old_paths held_pins swire
    set net [$block findNet $name]
    odb::dbSWire_destroy $swire
    set new_paths [eco_wire_paths $net]

    # The route lands on the branch pin where the old wire did: a via whose
    # cut meets an old cut goes, and the old via joins the new wire there
    set old_cuts {}
    set old_boxes {}
    foreach path $old_paths {
        foreach box [eco_path_boxes $path] {
            if {[[[ord::get_db_tech] findLayer [lindex $box 0]] getType] eq "CUT"} { lappend old_cuts $box }
            lappend old_boxes $box
        }
    }
    set added {}
    foreach path $new_paths {
        set cuts {}
        foreach box [eco_path_boxes $path] {
            if {[[[ord::get_db_tech] findLayer [lindex $box 0]] getType] eq "CUT"} { lappend cuts $box }
        }
        if {[llength $cuts] && [eco_boxes_touch $cuts $old_cuts]} continue
        if {![llength $cuts] && [eco_boxes_within [eco_path_boxes $path] $old_boxes]} continue
        lappend added $path
    }
    foreach path $new_paths {
        if {$path ni $added} { puts "eco: $name drops a new path that old wire covers: [eco_path_boxes $path]" }
    }
    set new_paths $added
    eco_write_paths $net [concat $old_paths $new_paths]
    foreach iterm $held_pins {
        $iterm connect $net
    }
    puts "eco: $name took [llength $new_paths] paths of wire"
}

# Metal change of the grid: the SRAM pads in the width table and on the
# M4 grid, which the cluster's drc reads without the SRAMs' own layout
if {[dict exists $changes pads]} {
    foreach entry [dict get $changes pads] {
        eco_pad_height {*}$entry
    }
}

# Router markers. A tie net whose kept wire now runs too close to a pin
# that left it (the spare flop's SI and D have M2 shapes) carries no signal,
# so it is routed again in full, on M2 and M3, with every other net held.
set retied {}
for {set round 0} {1} {incr round} {
    detailed_route -check_only -output_drc $build/reports/eco_metal_check.rpt
    set report ""
    if {[file exists $build/reports/eco_metal_check.rpt]} {
        set channel [open $build/reports/eco_metal_check.rpt]
        set report [read $channel]
        close $channel
    }
    set markers [regexp -all {violation type} $report]
    puts "eco: $markers router markers"
    set ties [lsort -unique [regexp -all -inline {spare_\d+_low} $report]]
    if {!$markers || ![llength $ties] || $round == 2} break
    foreach name $ties {
        odb::dbWire_destroy [[$block findNet $name] getWire]
        lappend retied $name
    }
    set hold {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getName] in $ties} continue
        lappend hold $net
    }
    set held [eco_hold $hold]
    layout_net_layers $ties M2-M3
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_metal_tie_drc.rpt -verbose 0
    eco_release $held
    puts "eco: tie nets routed again: [join $ties {, }]"
}
set retied [lsort -unique $retied]

set moved [eco_moved $start]
set now [eco_snapshot]
set added {}
dict for {name cell} $now {
    if {![dict exists $start $name]} { lappend added $name }
}
set gone {}
set changed_masters {}
dict for {name cell} $start {
    if {![dict exists $now $name]} {
        lappend gone $name
    } elseif {[lindex [dict get $now $name] 0] ne [lindex $cell 0]} {
        lappend changed_masters $name
    }
}
if {[llength $added] || [llength $gone] || [llength $moved] || [llength $changed_masters]} {
    error "eco: cells added [llength $added], gone [llength $gone], moved [llength $moved], resized [llength $changed_masters]"
}

set m6_after [eco_layer_map M6]
if {$m6_after ne $m6_before} {
    dict for {name boxes} $m6_before {
        if {![dict exists $m6_after $name] || [dict get $m6_after $name] ne $boxes} { puts "eco: M6 of $name differs" }
    }
    dict for {name boxes} $m6_after {
        if {![dict exists $m6_before $name]} { puts "eco: M6 of $name is new" }
    }
    error "eco: M6 wires differ from the start"
}

set wires_after [eco_wire_table]
set touched [lsort -unique [concat $pruned $routed]]
set kept_same 0
set differ {}
dict for {name boxes} $wires_before {
    if {$name in $touched} continue
    if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $boxes} {
        lappend differ $name
    } else {
        incr kept_same
    }
}
if {[llength $differ]} { error "eco: wires of [llength $differ] nets outside the change list differ: [lrange $differ 0 9]" }
set shrunk 0
set grew 0
foreach name $touched {
    if {![dict exists $wires_before $name]} continue
    set old [dict get $wires_before $name]
    set new [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {}}]
    foreach box $old {
        if {$box ni $new} {
            if {$name ni [dict keys $lost]} { error "eco: $name lost wire though it lost no pin" }
            incr shrunk
        }
    }
    foreach box $new {
        if {$box ni $old} { incr grew }
    }
}
puts "eco: $kept_same nets keep their wires exactly; on the [llength $touched] touched nets $shrunk old shapes went and $grew came"

# Chains as the layout now stitches them
eco_chain_report {core_clk 3 ring_clk 1} $build/scan_chains.txt

write_db $build/eco.odb
write_def $build/eco.def

set lines [list \
    "cells_added 0" \
    "pins_moved [llength [dict get $changes pin]]" \
    "nets_pruned [llength $pruned]" \
    "nets_branched [dict size $branch]" \
    "nets_new [llength $whole]" \
    "shapes_removed $shrunk" \
    "shapes_added $grew" \
    "tie_nets_routed_again [llength $retied]" \
    "router_markers $markers"]
set channel [open $build/reports/eco.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$markers} { error "eco: $markers router markers after the route" }
