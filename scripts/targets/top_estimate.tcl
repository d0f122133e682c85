# Top netlist and estimated parasitics of a cluster stage that is not routed
# yet, for flat timing. Run by the layout tool with ESTIMATE_DB and
# ESTIMATE_OUT (a folder) set.

source flow/lib/kit.tcl
set_thread_count $::env(PNR_THREADS)
set out $::env(ESTIMATE_OUT)
file mkdir $out

foreach lib [kit_liberty SS] {
    read_liberty $lib
}
read_db $::env(ESTIMATE_DB)

# The kit's wire values, with M8 and M9 from its extraction rules as the
# cluster flow has them, and clock wires priced on M5 as the tree was built
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_wire_rc -clock -layer M5

write_verilog $out/conv_cluster.v
estimate_parasitics -placement -spef_file $out/conv_cluster.spef
puts "top estimate: [llength [[ord::get_db_block] getNets]] nets from $::env(ESTIMATE_DB)"
