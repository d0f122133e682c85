# Netlist of a saved tile stage, without physical-only cells, for the
# equivalence proof against the RTL

source flow/conv_tile/setup.tcl
read_db $build/$::env(NETLIST_STAGE).odb
write_verilog $::env(NETLIST_OUT)
