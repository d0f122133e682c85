# Scan enable tree: a chain up the spine with a buffer at the foot and the
# head of each pocket, a pocket buffer at the centre of the pocket's
# branches, and branch and leaf buffers over groups of nearby sinks

set block [ord::get_db_block]
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx8_ASAP7_75t_L
set leaf_cell BUFx8_ASAP7_75t_L
set leaf_fanout 32
set branch_fanout 16

# Sinks: the scan flops, the clock gates' test enables and the tiles' pins,
# all on the net behind the port's buffer
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
if {[llength [$port_net getITerms]] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan enable: the port has no buffer of its own"
}
set root [[$port_buffer findITerm Y] getNet]

proc nearest_area {x y} {
    global packed_areas
    set best inf
    set index 0
    foreach area $packed_areas {
        lassign $area x0 y0 x1 y1
        set distance [expr {abs(min(max($x, $x0), $x1) - $x) + abs(min(max($y, $y0), $y1) - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    return $nearest
}

set sinks {}
set tile_pins {}
set kinds {}
foreach iterm [$root getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set box [$iterm getBBox]
    set item [list $iterm [$box xCenter] [$box yCenter]]
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend tile_pins $item
    } else {
        dict lappend sinks [nearest_area [$box xCenter] [$box yCenter]] $item
    }
    dict incr kinds [regsub {x.*} [$master getName] ""]
}

# Groups of at most limit items {object x y}, by halving the longer side of
# their bounding box, so that each group stays compact
proc split_groups {items limit} {
    set count [llength $items]
    set parts [expr {int(ceil($count / double($limit)))}]
    if {$parts <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set cut [expr {int(round($count * ($parts / 2) / double($parts)))}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_groups [lrange $sorted $cut end] $limit]
}

# A buffer at x y (dbu) that takes the loads off their net, with the input
# on that net; its output net takes a name of its own, since a netlist with
# a cell and a wire of one name does not read back
proc tree_buffer {master name x y input loads} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    foreach supply {VDD VSS} {
        [$inst findITerm $supply] connect [$block findNet $supply]
    }
    return $inst
}

proc centre {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
    list $x $y
}

# Leaves: groups of sinks in each area, and one buffer at each tile's pin,
# which sits in its row's pocket. The nets to the tile pins stay free of
# dont_touch, since the clock tree and routing stages take the tiles out.
set leaves {}
set leaf_count 0
dict for {area items} $sinks {
    foreach group [split_groups $items $leaf_fanout] {
        lassign [centre $group] x y
        set inst [tree_buffer $leaf_cell scan_en_leaf$leaf_count $x $y $root [lmap item $group {lindex $item 0}]]
        dict lappend leaves $area [list [$inst findITerm A] $x $y]
        incr leaf_count
    }
}
foreach item $tile_pins {
    lassign $item iterm x y
    set name scan_en_[[$iterm getInst] getName]
    set area [nearest_area $x $y]
    lassign [lindex $packed_areas $area] x0 y0 x1 y1
    set x [expr {min(max($x, $x0), $x1)}]
    set y [expr {min(max($y, $y0), $y1)}]
    set inst [tree_buffer $leaf_cell $name $x $y $root [list $iterm]]
    dict lappend leaves $area [list [$inst findITerm A] $x $y]
}

# Branches: groups of leaves in each area
set branches {}
set branch_count 0
dict for {area items} $leaves {
    foreach group [split_groups $items $branch_fanout] {
        lassign [centre $group] x y
        set inst [tree_buffer $branch_cell scan_en_branch$branch_count $x $y $root [lmap item $group {lindex $item 0}]]
        dict lappend branches $area [$inst findITerm A]
        incr branch_count
    }
}

# Trunk: a chain of buffers on the spine's centre line, from the south strip
# up to pocket 3, with one at the foot and one at the head of each pocket.
# A hop between pockets (125 um) has only the next buffer as its load, and
# each foot buffer also drives a buffer at the centre of its pocket's
# branches, which drives them. Where the trunk buffers drove the branches
# themselves, their nets spanned the pocket as well as the hop, and the slew
# reached 274 ps on the global routes. The strip's trunk buffer stands at
# the spine's foot and drives the strip's branches, and the port's buffer
# drives it.
set left [[$block findInst u_tile0] getBBox]
set right [[$block findInst u_tile7] getBBox]
set spine_mid [expr {([$left xMax] + [$right xMin]) / 2}]
set inset [ord::microns_to_dbu 2.0]
set strip [expr {[llength $packed_areas] - 1}]
set pockets [lsort -integer -decreasing [lsearch -all -inline -not [dict keys $branches] $strip]]
set above ""
foreach area [concat $pockets [list $strip]] {
    if {![dict exists $branches $area]} continue
    set loads [dict get $branches $area]
    set items [lmap iterm $loads {
        set box [[$iterm getInst] getBBox]
        list $iterm [$box xCenter] [$box yCenter]
    }]
    lassign [centre $items] x y
    if {$area == $strip} {
        if {$above ne ""} {
            lappend loads $above
        }
        set above [[tree_buffer $trunk_cell scan_en_trunk_strip $spine_mid $y $root $loads] findITerm A]
        continue
    }
    lassign [lindex $packed_areas $area] x0 y0 x1 y1
    set foot_loads [list [[tree_buffer $trunk_cell scan_en_pocket$area $x $y $root $loads] findITerm A]]
    if {$above ne ""} {
        set head [tree_buffer $trunk_cell scan_en_head_pocket$area $spine_mid [expr {$y1 - $inset}] $root [list $above]]
        lappend foot_loads [$head findITerm A]
    }
    set foot [tree_buffer $trunk_cell scan_en_foot_pocket$area $spine_mid [expr {$y0 + $inset}] $root $foot_loads]
    set above [$foot findITerm A]
}

# Repairs leave the tree as built
set tree {}
foreach inst [$block getInsts] {
    if {![string match scan_en_* [$inst getName]]} continue
    lappend tree $inst
    $inst setDoNotTouch 1
    set net [[$inst findITerm Y] getNet]
    set to_tile 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            set to_tile 1
        }
    }
    if {!$to_tile} {
        $net setDoNotTouch 1
    }
}
$root setDoNotTouch 1
set names [lmap inst $tree {$inst getName}]
puts "scan enable: [join [lmap {kind count} $kinds {expr {"$count $kind"}}] {, }] sinks"
puts "scan enable: [llength $tree] buffers, [llength [lsearch -all -regexp $names {^scan_en_(trunk|foot|head|pocket)}]] on the trunk, $branch_count branches, $leaf_count leaves and [llength $tile_pins] at the tiles' pins"

# Levels of buffers from the pin, the port's own included
set levels 0
foreach inst $tree {
    set depth 1
    set net [[$inst findITerm A] getNet]
    while {$net ne $root} {
        incr depth
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    set levels [expr {max($levels, $depth + 1)}]
}

# Slew, load and fanout at the slow corner on placement estimates. The timer
# gives a net held by case analysis no slew, so the enable is freed for the
# check, and the constraints are read again after it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set worst_slew {0 ""}
set worst_sink_slew 0
set worst_load {inf ""}
set fanout 0
foreach net [concat [list $root] [lmap inst $tree {[$inst findITerm Y] getNet}]] {
    set name [$net getName]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -net $name -digits 1}
    set row {\s+Pin\s+Limit\s+\S+\s+Slack\s+-+\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)}
    if {![regexp "max slew$row" $text -> pin limit slew]} {
        error "scan enable: no slew on $name"
    }
    if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew $pin $limit]
    }
    if {[regexp {^scan_en_(leaf|u_tile)} $name]} {
        set worst_sink_slew [expr {max($worst_sink_slew, $slew)}]
    }
    if {![regexp "max capacitance$row" $text -> pin limit load]} {
        error "scan enable: no load check on $name"
    }
    if {$limit - $load < [lindex $worst_load 0]} {
        set worst_load [list [expr {$limit - $load}] $pin]
    }
    set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
}

# Insertion from the port's buffer to the sinks
set start [get_property [sta::db_to_sta_pin [$port_buffer findITerm A]] arrival_max]
set latest 0
set earliest inf
foreach area [dict keys $sinks] {
    foreach item [dict get $sinks $area] {
        set arrival [get_property [sta::db_to_sta_pin [lindex $item 0]] arrival_max]
        set latest [expr {max($latest, $arrival - $start)}]
        set earliest [expr {min($earliest, $arrival - $start)}]
    }
}
read_sdc $::env(CLUSTER_SDC)

puts [format "scan enable: %d levels, fanout at most %d, worst slew %.1f ps at %s (limit %.1f), least load slack %.1f fF at %s" \
    $levels $fanout {*}$worst_slew {*}$worst_load]
puts [format "scan enable: worst slew at the sinks %.1f ps, insertion %.1f to %.1f ps" $worst_sink_slew $earliest $latest]
if {[lindex $worst_slew 0] > [lindex $worst_slew 2] || [lindex $worst_load 0] < 0} {
    error "scan enable: the tree misses a limit"
}
