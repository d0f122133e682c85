# Spare cells for later metal-only changes: sets of gates and a flop, with
# their inputs on a tie cell of their own and their outputs open

# One set: gates of each kind a fix tends to need, a 2:1 mux as AO22 with an
# inverter, and one scan flop, in the order in which a set takes them; a
# set of eight holds the flop, the mux, the XOR, a buffer and an AO21. The flop's clock, enable and inputs are tied
# low, so it is on no clock tree and in no chain until a change wires it.
set spare_mix {
    NAND2x1 NOR2x1 INVx2 SDFHx1 AO22x1 XOR2x1 BUFx2 AO21x1 OA21x2 AOI22x1 AND2x2 OR2x2
}

# Set places: for each square of the grid that holds at least min_cells
# standard cells, the centre of those cells, or with target "fill" the
# centre of the square's fill, where a crowded level has its free sites
proc spare_places {pitch min_cells {target cells}} {
    set block [ord::get_db_block]
    set step [expr {int($pitch * [$block getDefUnits])}]
    set sums {}
    set free {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *TAPCELL* [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set key [list [expr {$x / $step}] [expr {$y / $step}]]
        set table [expr {[eco_is_fill $inst] ? "free" : "sums"}]
        if {[dict exists [set $table] $key]} {
            lassign [dict get [set $table] $key] n sx sy
        } else {
            lassign {0 0 0} n sx sy
        }
        dict set $table $key [list [incr n] [expr {$sx + $x}] [expr {$sy + $y}]]
    }
    set places {}
    foreach key [lsort [dict keys $sums]] {
        lassign [dict get $sums $key] n sx sy
        if {$n < $min_cells} continue
        if {$target eq "fill" && [dict exists $free $key]} {
            lassign [dict get $free $key] n sx sy
        }
        lappend places [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    return $places
}

# Make the sets: count cells a set from the mix, in the given threshold,
# named PREFIX_SET_N, with tie cell PREFIX_SET_tie and net PREFIX_SET_low.
# Returns the cells and the tie nets.
proc spare_add {places count vt prefix} {
    global spare_mix
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells {}
    set nets {}
    set set_index 0
    foreach place $places {
        lassign $place x y
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] ${prefix}_${set_index}_tie]
        set low [odb::dbNet_create $block ${prefix}_${set_index}_low]
        [$tie findITerm L] connect $low
        lappend cells $tie
        lappend nets $low
        for {set n 0} {$n < $count} {incr n} {
            set kind [lindex $spare_mix [expr {$n % [llength $spare_mix]}]]
            set spare [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_$vt] ${prefix}_${set_index}_$n]
            foreach iterm [$spare getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $low
                }
            }
            lappend cells $spare
        }
        foreach inst [lrange $cells end-$count end] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        incr set_index
    }
    return [list $cells $nets]
}

# Farthest standard cell from its nearest set, in um, and the share of
# cells within reach um of one
proc spare_reach {sets reach} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set worst 0.0
    set total 0
    set near 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [eco_is_fill $inst] || [string match *TAPCELL* [$master getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set best 1e9
        foreach place $sets {
            lassign $place sx sy
            set d [expr {hypot($x - $sx, $y - $sy)}]
            if {$d < $best} { set best $d }
        }
        if {$best > $worst} { set worst $best }
        incr total
        if {$best <= $reach} { incr near }
    }
    return [list $worst [expr {100.0 * $near / max($total, 1)}]]
}
