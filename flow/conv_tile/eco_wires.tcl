# Metal-only ECO of the tile: pins that change nets, wires that keep
# their shapes, and new branches routed on M2 to M5 with every other net
# held

# Shapes of a cell's pin in the block, by layer name
proc eco_pin_boxes {iterm} {
    set boxes {}
    foreach entry [$iterm getGeometries] {
        lassign $entry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

# Change list lines of kind pin: INSTANCE/PIN NET. The pin leaves its net
# (a spare's tie net, or the net it had) and joins NET, which is made if it
# does not exist. Returns the nets that lost and took pins, with the pins'
# boxes.
proc eco_apply_pins {entries} {
    set block [ord::get_db_block]
    set lost {}
    set gained {}
    foreach entry $entries {
        lassign $entry pin net_name
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set term [string range $pin [expr {$slash + 1}] end]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "eco: no cell $inst_name" }
        set iterm [$inst findITerm $term]
        if {$iterm eq "NULL"} { error "eco: no pin $term on $inst_name" }
        set rect [eco_pin_boxes $iterm]
        $inst setDoNotTouch 0
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old getName] eq $net_name} { error "eco: $pin is on $net_name already" }
            dict lappend lost [$old getName] [list $iterm $rect]
            $iterm disconnect
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        $iterm connect $net
        dict lappend gained $net_name [list $iterm $rect]
    }
    return [list $lost $gained]
}

# A routed wire as its paths: layer, wire type, rule and the points, vias
# and patches along it. The router writes every segment, via and patch as
# a path of its own; a junction would tie paths together and is refused.
proc eco_wire_paths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set code [$decoder next]
        switch $code {
            0 {
                if {[llength $path]} { lappend paths $path }
                set rule [$decoder getRule]
                set path [list [$decoder getLayer] [$decoder getWireType] $rule {}]
            }
            4 {
                lset path 3 [concat [lindex $path 3] [list [list point {*}[$decoder getPoint]]]]
            }
            6 {
                lset path 3 [concat [lindex $path 3] [list [list via [$decoder getVia]]]]
            }
            7 {
                lset path 3 [concat [lindex $path 3] [list [list tech_via [$decoder getTechVia]]]]
            }
            8 {
                lset path 3 [concat [lindex $path 3] [list [list rect {*}[$decoder getRect]]]]
            }
            9 - 10 - 11 {
            }
            12 {
                break
            }
            default {
                error "eco: wire of [$net getName] has opcode $code, which the ECO does not rewrite"
            }
        }
    }
    if {[llength $path]} { lappend paths $path }
    return $paths
}

# Boxes of a path by layer name: layer x0 y0 x1 y1
proc eco_path_boxes {path} {
    lassign $path layer type rule items
    set boxes {}
    set x ""
    set y ""
    foreach item $items {
        set kind [lindex $item 0]
        if {$kind eq "point"} {
            lassign $item kind nx ny
            if {$x ne ""} {
                set width [$layer getWidth]
                if {$rule ne "NULL" && $rule ne ""} { set width [$rule getWidth] }
                set half [expr {$width / 2}]
                lappend boxes [list [$layer getName] [expr {min($x, $nx) - $half}] [expr {min($y, $ny) - $half}] \
                    [expr {max($x, $nx) + $half}] [expr {max($y, $ny) + $half}]]
            }
            set x $nx
            set y $ny
        } elseif {$kind in {via tech_via}} {
            set via [lindex $item 1]
            foreach box [$via getBoxes] {
                set box_layer [$box getTechLayer]
                lappend boxes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            if {$kind eq "tech_via"} {
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
            } else {
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
            }
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
        } elseif {$kind eq "rect"} {
            lassign $item kind x0 y0 x1 y1
            lappend boxes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    return $boxes
}

proc eco_boxes_touch {a b} {
    foreach box_a $a {
        lassign $box_a layer ax0 ay0 ax1 ay1
        foreach box_b $b {
            lassign $box_b other bx0 by0 bx1 by1
            if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { return 1 }
        }
    }
    return 0
}

# Whether every box lies inside one box of others on its layer
proc eco_boxes_within {boxes others} {
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set inside 0
        foreach other $others {
            lassign $other other_layer ox0 oy0 ox1 oy1
            if {$other_layer eq $layer && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
                set inside 1
                break
            }
        }
        if {!$inside} { return 0 }
    }
    return 1
}

# Write paths as the net's wire, in the order given
proc eco_write_paths {net paths} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![llength $paths]} return
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        lassign $path layer type rule items
        if {$rule ne "NULL" && $rule ne ""} {
            $encoder newPath $layer $type $rule
        } else {
            $encoder newPath $layer $type
        }
        foreach item $items {
            switch [lindex $item 0] {
                point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
                via { $encoder addVia [lindex $item 1] }
                tech_via { $encoder addTechVia [lindex $item 1] }
                rect { $encoder addRect {*}[lrange $item 1 4] }
            }
        }
    }
    $encoder end
}

# Nodes of a path: layer and point of each end, and whether the path is
# only a patch on one node
proc eco_path_nodes {path} {
    lassign $path layer type rule items
    set nodes {}
    set patch 1
    set x ""
    foreach item $items {
        switch [lindex $item 0] {
            point {
                lassign $item kind x y
                if {[llength $nodes]} { set patch 0 }
                lappend nodes "[$layer getName] $x $y"
            }
            via - tech_via {
                set via [lindex $item 1]
                set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
                lappend nodes "[$layer getName] $x $y"
                set patch 0
            }
        }
    }
    return [list [lsort -unique $nodes] $patch]
}

# Take off the wire that led to pins that left the net. The router writes
# its wire split at every via and junction, so the wire is a graph of paths
# between points: from each point on a left pin, a path goes while it is the
# only one at a point that lies on no remaining pin, and so on back to the
# first point where the wire branches or meets a pin. Returns the paths taken off.
proc eco_prune {net left_boxes} {
    set paths [eco_wire_paths $net]
    set count [llength $paths]
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        lappend pin_boxes {*}[eco_pin_boxes $iterm]
    }
    set left {}
    foreach boxes $left_boxes { lappend left {*}$boxes }

    set at {}
    set path_nodes {}
    set patches {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [eco_path_nodes [lindex $paths $i]] nodes patch
        lappend path_nodes $nodes
        foreach node $nodes {
            if {$patch} {
                dict lappend patches $node $i
            } else {
                dict lappend at $node $i
            }
        }
    }

    set queue {}
    dict for {node users} $at {
        if {[eco_point_on $node $left]} { lappend queue $node }
    }
    set removed {}
    while {[llength $queue]} {
        set node [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[eco_point_on $node $pin_boxes]} continue
        set live {}
        foreach i [dict get $at $node] {
            if {![dict exists $removed $i]} { lappend live $i }
        }
        if {[llength $live] != 1} continue
        set i [lindex $live 0]
        dict set removed $i 1
        foreach other [lindex $path_nodes $i] {
            if {$other ne $node} { lappend queue $other }
        }
    }
    dict for {node users} $patches {
        set live 0
        if {[dict exists $at $node]} {
            foreach i [dict get $at $node] {
                if {![dict exists $removed $i]} { set live 1 }
            }
        }
        if {!$live} {
            foreach i $users { dict set removed $i 1 }
        }
    }

    set kept {}
    set gone {}
    for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $removed $i]} { lappend gone [lindex $paths $i] } else { lappend kept [lindex $paths $i] }
    }
    eco_write_paths $net $kept
    return $gone
}

proc eco_point_on {node boxes} {
    lassign $node layer x y
    foreach box $boxes {
        lassign $box box_layer x0 y0 x1 y1
        if {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Shapes of every net's wire, to compare before and after
proc eco_wire_table {} {
    set table {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes {}
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [$via getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set table [$net getName] [lsort $boxes]
    }
    return $table
}

# Paths as special shapes of their net, which the router takes as fixed
# metal of that net
proc eco_fixed_copy {net paths} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach path $paths {
        lassign $path layer type rule items
        set x ""
        set y ""
        set has_via 0
        foreach item $items {
            if {[lindex $item 0] eq "point"} {
                lassign $item kind x y
            } elseif {[lindex $item 0] in {via tech_via}} {
                odb::dbSBox_create $swire [lindex $item 1] $x $y NONE
                set has_via 1
            }
        }
        foreach box [eco_path_boxes $path] {
            lassign $box layer_name x0 y0 x1 y1
            set layer [[ord::get_db_tech] findLayer $layer_name]
            if {$has_via && [$layer getType] eq "CUT"} continue
            if {$has_via && [llength $items] == 2} continue
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        }
    }
    return $swire
}

# Chain file of a stitched layout, traced from the scan inputs: every flop
# has only QN, so a bit is inverted once for each flop it passes
proc eco_chain_report {spec file} {
    set report [list "# chain position instance; a bit is inverted once for every flop it passes"]
    set chain 0
    foreach {clock_port count} $spec {
        for {set part 0} {$part < $count} {incr part} {
            set flops [eco_scan_trace $chain]
            set length [llength $flops]
            lappend report "chain $chain clock $clock_port flops $length inversions $length"
            set position 0
            foreach inst $flops {
                lappend report "$chain $position [string map {\\ {}} [$inst getName]]"
                incr position
            }
            incr chain
        }
    }
    set channel [open $file w]
    puts $channel [join $report \n]
    close $channel
}
