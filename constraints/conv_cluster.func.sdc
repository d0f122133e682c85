# conv_cluster, functional mode (ps, fF)

# Core clock: 1.067 GHz
create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock: 100 MHz
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# The two clocks are unrelated. At this level the only path between them
# runs from each tile's ring reset flop to the tile's own synchronizer of
# that reset in the core domain, so only ring to core is bounded, to one core
# period with clock latency ignored, and its hold is not checked. The ring
# handshakes cross inside the tiles, where the tile's constraints bound them.
set_max_delay 937 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Scan enable is low in functional mode, so the clock gates pass their
# enables and the scan flops capture their data inputs.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation; the fakerams have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeram_256x64}]

# Port loads: the network-on-chip's receivers and the ring's next node
set_load 10 [all_outputs]

# Port drivers: the chip's clock buffers and repeaters
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Load stream: 420 ps outside the cluster, for ld_ready as well
set load_in [get_ports {ld_valid ld_kind[*] ld_tile_mask[*] ld_addr[*] ld_lane_mask[*] ld_data[*]}]
set_input_delay {*}$core -max 420 $load_in
set_input_delay {*}$core -min 0 $load_in
set_output_delay {*}$core -max 420 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# Result stream: 470 ps outside the cluster, for res_ready as well
set result_out [get_ports {res_valid res_data[*] res_last res_tile[*]}]
set_output_delay {*}$core -max 470 $result_out
set_output_delay {*}$core -min 0 $result_out
set_input_delay {*}$core -max 470 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# Configuration ring: 4 ns outside, each way
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Resets assert asynchronously at the pins and meet only their two-flop
# synchronizers. The wire to the first flop is bounded, the core reset's to
# one core period and the ring reset's to the ring ports' 4 ns, with clock
# latency ignored, and hold is not checked.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 937 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Scan ports, held to the functional period: chain 31 runs on ring_clk,
# the enable and chains 0 to 30 on core_clk
set scan_core_in {scan_en}
set scan_core_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend scan_core_in "scan_in\[$chain\]"
    lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 450 [get_ports $scan_core_in]
set_input_delay {*}$core -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core -max 450 [get_ports $scan_core_out]
set_output_delay {*}$core -min 0 [get_ports $scan_core_out]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[31]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[31]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[31]}]

# With scan_en at 0 a core_clk scan output shows the last flop of its chain,
# which no functional path reads, so its setup is not checked in this mode.
# A tile's chain ends deep in the tile, 495 ps after its clock pin at SS,
# which leaves too little of the period for the wire to the pins. The shift
# mode times these outputs, and their hold is checked here.
set_false_path -setup -to [get_ports $scan_core_out]
