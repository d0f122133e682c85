# Core clock latency of the tile's port registers, from the tile's hand-off
# netlist and parasitics, at the corner in LATENCY_CORNER

source flow/lib/kit.tcl
set corner $::env(LATENCY_CORNER)
set views [file dirname $::env(TILE_LEF)]
set_thread_count $::env(PNR_THREADS)

foreach lib [kit_liberty $corner] {
    read_liberty $lib
}
read_verilog $views/conv_tile.v
link_design conv_tile
read_spef $views/conv_tile.spef
create_clock -name core_clk -period 937 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

# Port registers: flops on a data port's net, or one to four buffers or
# inverters from it
set block [ord::get_db_block]
set nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {core_clk ring_clk}} continue
    if {[$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
set flops {}
set seen {}
for {set hop 0} {$hop < 5 && [llength $nets]} {incr hop} {
    set next {}
    foreach net $nets {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                if {[[$iterm getMTerm] getName] in {D QN Q}} {
                    lappend flops $inst
                }
            } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm getIoType] eq "INPUT"} {
                lappend next [[$inst getFirstOutput] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend next [[$inst findITerm A] getNet]
            }
        }
    }
    set nets [lsearch -all -inline -not $next NULL]
}

# The latency grows with the edge at the pin, by about 9 ps at SS from a
# 20 ps edge to a 70 ps one, which the chains must allow for; it is taken
# at a range of edges, and the chains read it at the slew they give
set table {}
foreach pin_slew {10 20 30 40 50 60 80 100} {
    set_input_transition $pin_slew [get_ports core_clk]
    set latencies {}
    foreach inst [lsort -unique $flops] {
        with_output_to_variable text {report_arrival -digits 2 [$inst getName]/CLK}
        if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend latencies [expr {($early + $late) / 2}]
        }
    }
    if {![llength $latencies]} {
        error "tile latency: no port register on core_clk"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts [format "tile latency: %s, %d port registers, %.1f ps mean, %.1f to %.1f ps, at a %d ps edge" \
        $corner [llength $latencies] $mean $low $high $pin_slew]
    lappend table $pin_slew [format %.2f $mean]
    if {$pin_slew == 20} {
        set sharp $mean
        set spread [format "%.2f %.2f" [expr {$low - $mean}] [expr {$high - $mean}]]
    }
}

set out [open $::env(LATENCY_OUT) w]
puts $out [format "set tile_port_latency(%s) %.2f" $corner $sharp]
puts $out "set tile_port_latency_slew($corner) {$table}"
puts $out "set tile_port_spread($corner) {$spread}"
close $out
