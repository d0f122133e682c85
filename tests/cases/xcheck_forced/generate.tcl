# Copy of a Verilog file in which one output of one module is driven
# unknown as well, so that it reads X whatever its own driver does.
# tclsh generate.tcl SOURCE MODULE PORT OUTPUT

lassign $argv source module port output

set channel [open $source]
set text [read $channel]
close $channel

set start [string first "module $module " $text]
if {$start < 0} {
    set start [string first "module $module\n" $text]
}
if {$start < 0} {
    error "no module $module in $source"
}
set end [string first "endmodule" $text $start]
set text [string replace $text $end [expr {$end + 8}] "assign $port = 1'bx;\nendmodule"]
puts "$module: $port is driven unknown"

set channel [open $output w]
puts -nonewline $channel $text
close $channel
