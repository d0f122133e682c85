# Release 1.2 on release 1.1's routed tile: STATUS.SAT from the spare sets
# (read by flow/conv_tile/eco_metal.tcl). A pin line moves the pin off its
# net, a spare's tie net or the net it had, onto the named net; a net that
# does not exist is made. Inputs that no line names stay on the set's tie
# net. The taps were found by simulating the resynthesized netlist against
# the routed one (scripts/eco_taps.py).

# Clamps of requantizers 0 to 3 (_19624_, _20054_, _20248_ and _20690_)
# come at the end of the cycle, so each is registered in a spare flop on
# r_clk, the results' own gated clock, beside its requantizer. Each flop
# goes into the scan chain between two r_results flops of that clock.
pin spare_46_3/D _19624_
pin spare_46_3/CLK _10037_
pin spare_46_3/SE net1377
pin spare_46_3/SI _03406_
pin spare_46_3/QN sat_clamp0_n
pin u_output.u_out.r_results[8]$_DFF_P_/SI sat_clamp0_n

pin spare_47_3/D _20054_
pin spare_47_3/CLK _10037_
pin spare_47_3/SE net1377
pin spare_47_3/SI _03399_
pin spare_47_3/QN sat_clamp1_n
pin u_output.u_out.r_results[2]$_DFF_P_/SI sat_clamp1_n

pin spare_41_3/D _20248_
pin spare_41_3/CLK _10037_
pin spare_41_3/SE net2360
pin spare_41_3/SI _03414_
pin spare_41_3/QN sat_clamp2_n
pin u_output.u_out.r_results[18]$_DFF_P_/SI sat_clamp2_n

pin spare_40_3/D _20690_
pin spare_40_3/CLK _10037_
pin spare_40_3/SE net1665
pin spare_40_3/SI _03398_
pin spare_40_3/QN sat_clamp3_n
pin u_output.u_out.r_results[0]$_DFF_P_/SI sat_clamp3_n

# Set term: r_valid (_14084_) and any registered clamp
pin spare_46_0/A sat_clamp0_n
pin spare_46_0/B sat_clamp1_n
pin spare_46_0/Y sat_clamp01
pin spare_41_0/A sat_clamp2_n
pin spare_41_0/B sat_clamp3_n
pin spare_41_0/Y sat_clamp23
pin spare_41_4/A1 _14084_
pin spare_41_4/A2 sat_clamp01
pin spare_41_4/B1 _14084_
pin spare_41_4/B2 sat_clamp23
pin spare_41_4/Y sat_set

# The flag's flop beside the register bank, on an ungated core_clk leaf
# that drives no port register, put into the scan chain between
# items_left[3] and items_left[5] of lane 1, which share its leaf. Next
# state: clear_n & (sat | set), where _14055_ is the core reset released
# and no job start.
pin spare_34_4/A1 _14055_
pin spare_34_4/A2 sat_state
pin spare_34_4/B1 _14055_
pin spare_34_4/B2 sat_set
pin spare_34_4/Y sat_next
pin spare_34_3/D sat_next
pin spare_34_3/CLK clknet_leaf_128_core_clk
pin spare_34_3/SE net3448
pin spare_34_3/SI _05612_
pin spare_34_3/QN sat_state_n
pin u_engine.gen_lane[1].u_lane.items_left[5]$_SDFF_PP0_/SI sat_state_n
pin spare_34_2/A sat_state_n
pin spare_34_2/Y sat_state

# Read path: STATUS bit 5 joins the read data ahead of rdata_held[5]
# (_36413_ forms its D as the complement of A1 & A2 or reset), set 34
pin spare_34_0/A _14040_
pin spare_34_0/B sat_state
pin spare_34_0/Y sat_read_n
pin spare_34_7/A1 _14716_
pin spare_34_7/A2 sat_read_n
pin spare_34_7/Y sat_read
pin _36413_/A2 sat_read

# The registers of the resynthesized netlist take the spare flops' names,
# so that the equivalence check pairs them
register u_output.u_out.r_clamped[0] spare_46_3
register u_output.u_out.r_clamped[1] spare_47_3
register u_output.u_out.r_clamped[2] spare_41_3
register u_output.u_out.r_clamped[3] spare_40_3
register u_regs.saturated spare_34_3

# Pads of the SRAM grid's M4-M5 vias on the SRAM supply pins: 0.024 um,
# which the technology LEF's M4 width table holds, with each via moved onto
# the nearest M4 track so that the pad's edges lie on the 24 nm grid
pads M4 0.024 track
