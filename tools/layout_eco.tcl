# Layout tool commands of its own that the ECO stages call (flow/lib/eco.tcl
# and flow/*/eco.tcl keep to OpenROAD's commands otherwise)

# Functional patch: registers, macros and ports take the signals of the new
# netlist, and cells that still serve stay. Returns the nets with new pins.
proc layout_take_netlist {netlist} {
    return [update_netlist $netlist]
}

# Layers of the nets that an ECO routes
proc layout_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
