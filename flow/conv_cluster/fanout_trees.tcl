# Buffer trees for the spine stages' wide selects and enables
#
# Slew repair strung the 260-bit merge selects through chains of up to
# thirteen buffers, 800 ps on the global routes, and each queue slice's
# one-hot select of 33 loads through seven. Each signal net with more
# than fanout_limit loads gets a tree instead: loads in compact groups of
# at most leaf_size, a buffer at each group's centre, and groups of those
# buffers again until the driver sees few enough. Clock nets and the scan
# enable (the nets into scan-enable pins) are left to their own trees. A
# buffer and its output net take different names, since a netlist with a
# cell and a wire of one name does not read back.

set fanout_limit 24
set leaf_size 12
set tree_cell BUFx6f_ASAP7_75t_L

# Groups of at most limit items {object x y}, halving the longer side of
# their bounding box each time
proc fanout_groups {items limit} {
    set count [llength $items]
    if {$count <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {$count / 2}]
    concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [fanout_groups [lrange $sorted $half end] $limit]
}

proc fanout_tree {net} {
    global leaf_size tree_cell
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $tree_cell]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set box [$iterm getBBox]
        lappend items [list $iterm [$box xCenter] [$box yCenter]]
    }
    set level 0
    set buffers 0
    while {[llength $items] > $leaf_size} {
        set next {}
        set index 0
        foreach group [fanout_groups $items $leaf_size] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            set name "[$net getName]_tree${level}_$index"
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_net]
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $output
            }
            [$inst findITerm Y] connect $output
            [$inst findITerm A] connect $net
            lappend next [list [$inst findITerm A] $x $y]
            incr index
            incr buffers
        }
        set items $next
        incr level
    }
    return $buffers
}

set trees 0
set tree_buffers 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] eq "scan_en"} continue
    if {[$net getITermCount] <= $fanout_limit} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master getType] ne "CORE"} continue
    set skip 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "SE"} {
            set skip 1
            break
        }
    }
    if {$skip} continue
    incr tree_buffers [fanout_tree $net]
    incr trees
}
puts "fanout trees: $trees nets over $fanout_limit loads, $tree_buffers buffers"
