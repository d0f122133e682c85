#!/usr/bin/env tclsh
# Copy of the cluster's top netlist in which the core clock reaches u_tile3
# through four more buffers, so that its port registers are clocked well
# after the notch flops that face them.
# tclsh late_tile_clock.tcl TOP_NETLIST OUTPUT

lassign $argv netlist output
set input [open $netlist]
set text [read $input]
close $input

set pattern {(conv_tile\s+u_tile3\s*\(\s*\.core_clk\()([^)]+)(\))}
if {![regexp $pattern $text -> head net tail]} {
    error "no core_clk connection of u_tile3 in $netlist"
}
set net [string trim $net]
regsub $pattern $text "\\1u_tile3_core_clk_late4\\3" text

set chain ""
set from $net
for {set index 1} {$index <= 4} {incr index} {
    append chain " wire u_tile3_core_clk_late$index;\n"
    append chain " BUFx4_ASAP7_75t_L u_tile3_core_clk_late_buffer$index (.A($from),\n    .Y(u_tile3_core_clk_late$index));\n"
    set from u_tile3_core_clk_late$index
}
set end [string last endmodule $text]
set text [string replace $text $end $end+8 "${chain}endmodule"]

set out [open $output w]
puts -nonewline $out $text
close $out
