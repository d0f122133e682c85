# Flat timing of the cluster in one mode at SS and FF: the top netlist with
# the tile netlist in all eight tile instances, the top's parasitics, and the
# tile's parasitics read under each instance. The layout tool runs it with
# the inputs named in FLAT_* settings, and it exits 1 on a missed target.

source flow/lib/kit.tcl
set_thread_count $::env(PNR_THREADS)
set mode $::env(FLAT_MODE)
set scenes {ss ff}

# Libraries of both corners; the design is linked from them alone
define_corners {*}$scenes
foreach corner {SS FF} {
    foreach lib [kit_liberty $corner] {
        read_liberty -corner [string tolower $corner] $lib
    }
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier conv_cluster

# Parasitics
set tiles [lmap cell [get_cells -filter "ref_name == conv_tile" *] {get_full_name $cell}]
if {[llength $tiles] != 8} {
    error "flat timing: [llength $tiles] tile instances, 8 expected"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# Constraints of the cluster, with the port budgets counted from the tree.
# At the top level the tiles are macros, so the budgets count from the mean
# arrival of the top's own registers. Flat, the tiles' registers would move
# that mean by their own tree's delay, so they are hidden from the mean
# while the constraints are read.
set ::clock_tree_built 1
rename all_registers all_registers_of_both_levels
proc all_registers {args} {
    lmap pin [all_registers_of_both_levels {*}$args] {
        if {[string match u_tile* [get_full_name $pin]]} continue
        set pin
    }
}
read_sdc $::env(FLAT_SDC)
rename all_registers ""
rename all_registers_of_both_levels all_registers
set_propagated_clock [all_clocks]

# The tile's handshakes from core_clk into ring_clk are hidden from the
# cluster's constraints by the tile's views. Flat, they take the tile's own
# exception: one core period with clock latency ignored, and no hold check.
set core_period [get_property [get_clocks core_clk] period]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

set figures {}
set failures {}

proc figure {name value} {
    global figures
    dict set figures $name $value
    puts [format "flat: %s %s" $name $value]
}

proc judge {name ok detail} {
    global failures
    if {$ok} {
        puts "flat: PASS $name: $detail"
    } else {
        puts "flat: FAIL $name: $detail"
        lappend failures $name
    }
}

puts "flat: mode $mode, top parasitics $::env(FLAT_TOP_PARASITICS) ($::env(FLAT_TOP_SPEF)), tile parasitics $::env(FLAT_TILE_SPEF) under [llength $tiles] instances"

# Whole design: setup is judged at SS, hold at SS and FF
foreach scene $scenes {
    figure setup_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]
    figure setup_tns_${scene}_ps [format %.1f [total_negative_slack -max -scene $scene]]
    figure hold_${scene}_ps [format %.1f [worst_slack -min -scene $scene]]
    figure hold_tns_${scene}_ps [format %.1f [total_negative_slack -min -scene $scene]]
}
judge setup_ss [expr {[dict get $figures setup_ss_ps] >= 0}] "worst setup [dict get $figures setup_ss_ps] ps at SS"
foreach scene $scenes {
    judge hold_$scene [expr {[dict get $figures hold_${scene}_ps] >= 0}] "worst hold [dict get $figures hold_${scene}_ps] ps at [string toupper $scene]"
}
foreach delay {max min} {
    report_checks -path_delay $delay -scenes ss -group_path_count 5 -format end
    report_checks -path_delay $delay -scenes ff -group_path_count 5 -format end
}
report_checks -path_delay min -scenes ff -format full_clock_expanded

# Boundary paths: every path through a tile pin other than its clocks
set boundary {}
foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
        if {[get_property $pin direction] eq "internal"} continue
        if {[file tail [get_full_name $pin]] in {core_clk ring_clk}} continue
        lappend boundary $pin
    }
}
figure boundary_pins [llength $boundary]

# Clock arrival at a register's clock pin, midway between early and late,
# so that the derate counts in the slack but not in the skew
proc arrival {pin scene} {
    global arrivals
    if {![info exists arrivals($pin,$scene)]} {
        set arrivals($pin,$scene) ""
        if {[catch {with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}}]} {
            return ""
        }
        if {[regexp {\((?:core|ring)_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set arrivals($pin,$scene) [expr {($early + $late) / 2}]
        }
    }
    return $arrivals($pin,$scene)
}

proc tile_of {name} {
    if {[regexp {^(u_tile[0-7])/} $name -> tile]} {
        return $tile
    }
    return ""
}

# Clock pin of the register that owns a path's start or end, or "" for a
# port or another cell
proc clock_pin {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return ""
    }
    return [regsub {/[^/]+$} $name /CLK]
}

# A boundary path between a port register and a notch flop (or a port
# register of another tile): inside a tile it passes buffers and inverters
# alone, hold buffers among them, as the tile's port registers sit next to
# their pins. Paths into deeper logic, such as the synchronous reset's,
# are left out of the skew.
proc port_path {end} {
    set pins [lreverse [[$end path] pins]]
    set names [lmap pin $pins {get_full_name $pin}]
    set start [lsearch -exact $names [get_full_name [get_property $end startpoint]]]
    set first [regsub {/[^/]+$} [lindex $names $start] ""]
    set last [regsub {/[^/]+$} [get_full_name [get_property $end endpoint]] ""]
    set cells {}
    foreach pin [lrange $pins $start+1 end] name [lrange $names $start+1 end] {
        set cell [regsub {/[^/]+$} $name ""]
        if {$cell eq $last || $cell eq $first || [tile_of $name] eq ""} continue
        dict set cells $cell $pin
    }
    foreach pin [dict values $cells] {
        if {![regexp {^(BUF|INV|HB|CKINV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            return 0
        }
    }
    return 1
}

proc flop_path {end} {
    foreach side {startpoint endpoint} {
        set cell [get_cells -of_objects [get_property $end $side]]
        if {![llength $cell] || ![regexp {^S?DFF?} [get_property $cell ref_name]]} {
            return 0
        }
    }
    return 1
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set hold_cells {}
set port_hold_cells {}
set widest {}
set worst_skew {}
set port_registers {}
set notch_flops {}
foreach scene $scenes {
    foreach delay {max min} {
        set ends [find_timing_paths -through $boundary -path_delay $delay -scenes $scene \
            -group_path_count 100000 -endpoint_path_count 1]
        set worst inf
        set failing 0
        set skews {}
        foreach end $ends {
            set slack [get_property $end slack]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                incr failing
            }
            set on_path {}
            if {$delay eq "min"} {
                foreach pin [[$end path] pins] {
                    set cell [regsub {/[^/]+$} [get_full_name $pin] ""]
                    if {[string match hold* [lindex [split $cell /] end]]} {
                        dict set hold_cells $cell 1
                        lappend on_path $cell
                    }
                }
            }

            # Skew of flop to flop paths on one clock; a clock gate's
            # enable is left out, since the gate sits above its flops
            if {$delay ne "min"} continue
            set launch_clock [$end source_clk]
            set capture_clock [$end target_clk]
            if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} continue
            set clock [get_name $capture_clock]
            if {[get_name $launch_clock] ne $clock} continue
            set from [clock_pin [get_property $end startpoint]]
            set to [clock_pin [get_property $end endpoint]]
            if {$from eq "" || $to eq "" || ![flop_path $end] || ![port_path $end]} continue
            foreach cell $on_path {
                dict set port_hold_cells $cell 1
            }
            set launch [arrival $from $scene]
            set capture [arrival $to $scene]
            if {$launch eq "" || $capture eq ""} continue
            set from_tile [tile_of $from]
            set to_tile [tile_of $to]
            if {$from_tile ne "" && $to_tile ne ""} {
                set kind tile_to_tile
                set tile $to_tile
                set port_register $to
            } elseif {$to_tile ne ""} {
                set kind notch_to_tile
                set tile $to_tile
                set port_register $to
                dict set notch_flops $scene $clock $tile $from $launch
            } else {
                set kind tile_to_notch
                set tile $from_tile
                set port_register $from
                dict set notch_flops $scene $clock $tile $to $capture
            }
            dict set port_registers $scene $clock $tile $port_register [expr {$kind eq "tile_to_notch" ? $launch : $capture}]
            set skew [expr {$capture - $launch}]
            dict lappend skews $clock,$kind $skew
            if {![dict exists $widest $scene $clock,$kind] || abs($skew) > abs([lindex [dict get $widest $scene $clock,$kind] 0])} {
                dict set widest $scene $clock,$kind [list $skew $from $to]
            }
        }
        set name [expr {$delay eq "max" ? "setup" : "hold"}]
        figure boundary_${name}_${scene}_ps [format %.1f $worst]
        figure boundary_${name}_failing_${scene} $failing
        foreach key [lsort [dict keys $skews]] {
            lassign [split $key ,] clock kind
            set values [dict get $skews $key]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            figure skew_${clock}_${kind}_${scene}_ps [format "%.1f to %.1f over %d paths" $low $high [llength $values]]
            lassign [dict get $widest $scene $key] skew from to
            puts [format "flat: widest %s %s at %s: %.1f ps from %s to %s" $clock $kind [string toupper $scene] $skew $from $to]
            dict set worst_skew $scene $clock $kind [expr {max(abs($low), abs($high))}]
        }
    }
}

# Hold buffers on the boundary paths, the top's and the tiles' own, and on
# the paths between notch flops and port registers alone
set in_tiles 0
foreach cell [dict keys $hold_cells] {
    if {[tile_of $cell] ne ""} {
        incr in_tiles
    }
}
figure boundary_hold_buffers [dict size $hold_cells]
figure boundary_hold_buffers_top [expr {[dict size $hold_cells] - $in_tiles}]
figure boundary_hold_buffers_tiles $in_tiles
figure port_path_hold_buffers [dict size $port_hold_cells]
foreach scene $scenes {
    set value [dict get $figures boundary_hold_${scene}_ps]
    judge boundary_hold_$scene [expr {$value >= 0}] "worst hold on boundary paths $value ps at [string toupper $scene]"
}

# Insertion delay across the levels: each tile's clock pin, its port
# registers and the notch flops that face them
foreach scene $scenes {
    foreach tile $tiles {
        if {![dict exists $port_registers $scene core_clk $tile] || ![dict exists $notch_flops $scene core_clk $tile]} {
            judge insertion_${scene}_$tile 0 "no port register or notch flop of $tile found on core_clk"
            continue
        }
        set pin [arrival $tile/core_clk $scene]
        set ports [dict values [dict get $port_registers $scene core_clk $tile]]
        set notch [dict values [dict get $notch_flops $scene core_clk $tile]]
        puts [format "flat: %s %s core_clk pin %.1f ps, %d port registers %.1f ps (%.1f to %.1f), %d notch flops %.1f ps (%.1f to %.1f), tile insertion %.1f ps" \
            [string toupper $scene] $tile $pin [llength $ports] [mean $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] \
            [llength $notch] [mean $notch] [tcl::mathfunc::min {*}$notch] [tcl::mathfunc::max {*}$notch] [expr {[mean $ports] - $pin}]]
        lappend pin_arrivals($scene) $pin
        lappend tile_insertions($scene) [expr {[mean $ports] - $pin}]
    }
    figure tile_pin_arrival_${scene}_ps [format "%.1f to %.1f" [tcl::mathfunc::min {*}$pin_arrivals($scene)] [tcl::mathfunc::max {*}$pin_arrivals($scene)]]
    figure tile_insertion_${scene}_ps [format "%.1f to %.1f" [tcl::mathfunc::min {*}$tile_insertions($scene)] [tcl::mathfunc::max {*}$tile_insertions($scene)]]
}

# Notch flops against the port registers that face them on core_clk:
# within 20 ps at SS and FF
foreach scene $scenes {
    set worst 0.0
    foreach kind {notch_to_tile tile_to_notch} {
        if {![dict exists $worst_skew $scene core_clk $kind]} {
            judge notch_skew_${scene}_$kind 0 "no $kind path between a notch flop and a port register found"
            continue
        }
        set worst [expr {max($worst, [dict get $worst_skew $scene core_clk $kind])}]
    }
    figure notch_skew_${scene}_ps [format %.1f $worst]
    judge notch_skew_$scene [expr {$worst <= 20.0}] [format "notch flops and port registers up to %.1f ps apart at %s, against 20 ps" $worst [string toupper $scene]]
}

# Figures for the run record
set channel [open $::env(FLAT_OUT) w]
dict for {name value} $figures {
    puts $channel "$name $value"
}
close $channel

if {[llength $failures]} {
    puts "FLAT TIMING FAIL $mode: [join $failures {, }]"
    exit 1
}
puts "FLAT TIMING PASS $mode"
