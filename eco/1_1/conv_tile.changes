# Release 1.1 changes to release 1.0's tile (read by flow/conv_tile/eco.tcl)

# Functional change: QUANT.round_even, from the patched RTL synthesized afresh
netlist build/eco_1_1/conv_tile/synth/conv_tile.v

# New flops and the chain flop that each follows
scan u_regs.quant[21]$_SDFF_PP0_ u_regs.quant[20]$_SDFF_PP0_

# Pads of the SRAM grid's M4-M5 vias on the SRAM supply pins: layer and
# height in um, an odd multiple of the minimum (M4.W.3)
pads M4 0.072
