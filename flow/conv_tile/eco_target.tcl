# conv_tile ECO target: the resynthesized netlist, scan-swapped and stitched
# in the released chain order, so that only the functional change differs

source flow/conv_tile/setup.tcl
source flow/lib/eco.tcl
set base $::env(ECO_BASE)
set eco $::env(ECO_BUILD)
set changes [eco_changes $::env(ECO_CHANGES)]
file mkdir $eco

# Released chains, traced from the scan inputs of the base
if {$::env(ECO_STEP) eq "chains"} {
    read_db $base/final/conv_tile.odb
    scan_write_orders {core_clk 3 ring_clk 1} $eco/base_chains.txt
    exit
}

foreach lef [kit_lefs] {
    read_lef $lef
}
read_verilog [lindex [dict get $changes netlist] 0]
link_design conv_tile

set inserts {}
foreach entry [dict get $changes scan] {
    lappend inserts {*}$entry
}
scan_swap scan_en
set report [scan_apply_orders $eco/base_chains.txt $inserts]
set channel [open $eco/scan_chains.txt w]
puts $channel [join $report \n]
close $channel
write_verilog $eco/target.v
