include = ["signoff/conv_cluster.limits.toml", "signoff/conv_cluster.power.toml"]
design = "build/eco_1_2/designs/conv_cluster.json"

# Eight tiles' GDS under the top make the decks and extraction slow
patience = 3

# Release 1.2: release 1.1's cluster layout, unchanged, with the tile of
# release 1.2. The top's RTL is the base's, so the netlist to match is the
# base's.
[files]
synth = "build/conv_cluster/synth/conv_cluster.v"
def = "build/eco_1_2/conv_cluster/final/conv_cluster.def"
gds = "build/eco_1_2/conv_cluster/final/conv_cluster.gds"

# Against release 1.1's cluster: the netlist and every cell, filler and tap
# stay, and so do pins, their order, the outline and the clock tree
[frozen]
start = "build/eco_1_1/conv_cluster/final/conv_cluster.def"
keep = ["netlist", "base_layers", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/conv_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_cluster.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco_1_2/src/tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco_1_2/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco_1_2/src/tb/models/fakeram_256x64.v"]

# The ECO tile by its routed views, and the run of signoff/conv_tile_eco_1_2.toml
[[macro]]
name = "conv_tile"
lef = "build/eco_1_2/conv_tile/views/conv_tile.lef"
gds = "build/eco_1_2/conv_tile/final/conv_tile.gds"
lib = { slow = "build/eco_1_2/conv_tile/views/conv_tile.ss.lib", typical = "build/eco_1_2/conv_tile/views/conv_tile.tt.lib", fast = "build/eco_1_2/conv_tile/views/conv_tile.ff.lib" }
report = "build/signoff/conv_tile_eco_1_2/report.json"

# Clock ports, driven by the chip's clock buffers
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

# Streams, ring and resets: the network-on-chip's repeaters drive them, and
# its receivers and the ring's next node load them
[[timing.port]]
name = ["ld_*", "res_*", "ring_in_*", "ring_out_*", "core_rst_n", "ring_rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports in the functional mode: the enable and chains 0 to 30 are
# held to the core clock's 450 ps, the ring chain 31 to the ring's 4 ns
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in[31]", "scan_out[31]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Shift: every port gets half of the 10 ns period less the uncertainty
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.85]
output_ns = [0.0, 4.85]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Resets enter through the two-flop synchronizers of their own clocks
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.u_sync.stage1"]
reason = "the core reset pin meets only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.u_sync.stage1"]
reason = "the ring reset pin meets only its two-flop synchronizer"

# Each tile's ring reset comes from a ring_clk flop and enters the tile's
# core domain only through the tile's own synchronizer of it
[[crossing]]
scheme = "other"
from = ["tile_ring_reset_n"]
reason = "ring reset of each tile, synchronized inside the tile, whose own sign-off checks that synchronizer"

# The top's flops form chains 24 to 30 and the tail of chain 31 in the
# layout; the RTL ties those scan outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are stitched into chains by location in the layout, after synthesis"

# The workload runs the ring at its signed-off 10 ns. Configuring eight tiles
# over that ring takes about 23 us of the 26 us run, with the core idle, so
# power is taken over the steady window that the bench prints, as for the
# tile. The bump feed points are in signoff/conv_cluster.power.toml, written
# by the grid stage.
[power]
workload = "test=workload +ring_ns=10"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# The specification states its targets at the slow corner
corner = "SS"
