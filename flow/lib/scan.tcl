# Scan flop swap, done by database edits because the scan replacement of the
# placer crashes on this kit

# Swap every plain flop for its scan twin. The twin has the same QN and D, so
# polarity holds. SE joins the scan enable port, and SI takes the flop's own
# D net until the chains are stitched after global placement, which keeps the
# function whatever scan_en does.
proc scan_swap {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set port [$block findBTerm $scan_enable]
    set enable [$port getNet]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $scan_enable]
        $port connect $enable
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [kit_scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set master [$db findMaster $twin]
        set name [$inst getName]
        set nets {}
        foreach term {CLK D QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
        }
        [$scan findITerm SI] connect [dict get $nets D]
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

# Scan flops of one clock, reached from its port through clock gates and
# buffers
proc scan_domain {clock_port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $clock_port] getNet]]
    set seen {}
    set flops {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "CLK"} {
                    lappend flops $inst
                } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                    lappend next [[$inst findITerm GCLK] getNet]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets [lsearch -all -inline -not $next NULL]
    }
    return $flops
}

# Flops in shift order: a synchronizer's first stage travels with its second
# stage right behind it, so that it drives only that stage. The rest follow a
# serpentine through bands of rows, west to east in even bands.
proc scan_order {flops band} {
    set by_name {}
    foreach inst $flops {
        dict set by_name [$inst getName] $inst
    }
    set seconds {}
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp {^(.*\.)stage1(\$.*)?$} $name -> prefix]} {
            set partner ""
            foreach other [dict keys $by_name] {
                if {[string first "${prefix}stage2" $other] == 0} { set partner $other }
            }
            if {$partner eq ""} {
                error "scan: no second stage beside $name"
            }
            dict set seconds $partner 1
            lappend units [list $inst [dict get $by_name $partner]]
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        if {![regexp {\.stage1(\$.*)?$} $name] && ![dict exists $seconds $name]} {
            lappend units [list $inst]
        }
    }
    set keyed {}
    set dbu [[ord::get_db_block] getDefUnits]
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {int($y / ($band * $dbu))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $item 2]
    }
    return $order
}

proc scan_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove a buffer, inverter or tie cell that drives nothing any more, and
# then its drivers of those kinds that are left driving nothing
proc scan_prune {inst} {
    if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { scan_prune [$iterm getInst] }
        }
    }
}

# Stitch chains by location. Spec is a list of {clock_port chains}, chains
# numbered in that order from scan_in[0]/scan_out[0]. Each flop's SI takes the
# QN of the flop before it, so a bit is inverted once for every flop it
# passes. The RTL ties each scan_out low through a buffer: the buffer now
# takes the last flop's QN. Writes the chain order to file.
proc scan_stitch {spec band file} {
    set block [ord::get_db_block]
    set chain 0
    set report [list "# chain position instance; a bit is inverted once for every flop it passes"]
    foreach {clock_port count} $spec {
        set order [scan_order [scan_domain $clock_port] $band]
        set total [llength $order]
        set start 0
        for {set part 0} {$part < $count} {incr part} {
            set end [expr {($part + 1) * $total / $count}]
            set flops [lrange $order $start [expr {$end - 1}]]
            set start $end

            set in_port [$block findBTerm "scan_in\[$chain\]"]
            set net [$in_port getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in\[$chain\]"]
                $in_port connect $net
            }
            foreach inst $flops {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $net
                set net [scan_net [$inst findITerm QN] "[$inst getName]_scan"]
            }

            set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
            set driver ""
            foreach iterm [$out_net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
            }
            set buffer [$driver getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} {
                error "scan: scan_out\[$chain\] is driven by [[$buffer getMaster] getName], not a buffer"
            }
            set input [$buffer findITerm A]
            set tie [$input getNet]
            $input disconnect
            $input connect $net
            foreach iterm [$tie getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} { scan_prune [$iterm getInst] }
            }

            set length [llength $flops]
            lappend report "chain $chain clock $clock_port flops $length inversions $length"
            set position 0
            foreach inst $flops {
                lappend report "$chain $position [string map {\\ {}} [$inst getName]]"
                incr position
            }
            puts "scan: chain $chain on $clock_port, $length flops"
            incr chain
        }
    }
    set channel [open $file w]
    puts $channel [join $report \n]
    close $channel
}

# Flops of chain c in shift order, traced from scan_in[c] through buffers,
# and the net that feeds the first of them
proc scan_trace {chain} {
    set block [ord::get_db_block]
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set net $head
    while {1} {
        set next ""
        set nets [list $net]
        while {$next eq "" && [llength $nets]} {
            set deeper {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm getIoType] ne "INPUT"} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                        set next $inst
                        if {![llength $flops]} { set head $net }
                    } elseif {[regexp {^(BUF|HB)} $master]} {
                        lappend deeper [[$inst findITerm Y] getNet]
                    }
                }
            }
            set nets [lsearch -all -inline -not $deeper NULL]
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return [list $head $flops]
}

# After the clock tree: each chain keeps its flops, but takes them leaf by
# leaf, in the order in which the leaves first appear along it, so that most
# shifts go between flops of one clock buffer and need no hold buffer. A
# synchronizer's first stage stays right before its second stage.
proc scan_restitch {spec file} {
    set block [ord::get_db_block]
    set report [list "# chain position instance; a bit is inverted once for every flop it passes"]
    set chains {}
    foreach {clock_port count} $spec {
        lappend chains {*}[lrepeat $count $clock_port]
    }
    set chain 0
    foreach clock_port $chains {
        lassign [scan_trace $chain] head flops
        set groups {}
        set order {}
        set skip {}
        foreach inst $flops {
            if {[dict exists $skip [$inst getName]]} continue
            set unit [list $inst]
            if {[regexp {^(.*\.)stage1(\$.*)?$} [$inst getName]]} {
                set second [lindex $flops [expr {[lsearch -exact $flops $inst] + 1}]]
                lappend unit $second
                dict set skip [$second getName] 1
            }
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {![dict exists $groups $leaf]} { lappend order $leaf }
            dict lappend groups $leaf {*}$unit
        }
        set new {}
        foreach leaf $order {
            lappend new {*}[dict get $groups $leaf]
        }

        foreach inst $new {
            [$inst findITerm SI] disconnect
        }
        set net $head
        foreach inst $new {
            [$inst findITerm SI] connect $net
            set net [scan_net [$inst findITerm QN] "[$inst getName]_scan"]
        }
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set buffer ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set buffer [$iterm getInst] }
        }
        set input [$buffer findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        foreach iterm [$old getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { scan_prune [$iterm getInst] }
        }

        set length [llength $new]
        lappend report "chain $chain clock $clock_port flops $length inversions $length"
        set position 0
        foreach inst $new {
            lappend report "$chain $position [string map {\\ {}} [$inst getName]]"
            incr position
        }
        puts "scan: chain $chain, $length flops over [llength $order] clock leaves"
        incr chain
    }

    # Buffers that fed a scan input alone now drive nothing
    foreach inst [$block getInsts] {
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
                scan_prune $inst
            }
        }
    }

    set channel [open $file w]
    puts $channel [join $report \n]
    close $channel
}
