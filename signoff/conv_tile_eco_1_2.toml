include = ["signoff/conv_tile.limits.toml", "signoff/conv_tile.power.toml"]
design = "build/eco_1_2/designs/conv_tile.json"

# Release 1.2: release 1.1's routed tile with the metal-only change of
# eco/1_2. The design file comes from the patched copy in build/eco_1_2/src;
# the netlist to match is the patched RTL's, with each new register named
# as the spare flop that holds it (make eco-1.2-source, eco-1.2-tile).
[files]
synth = "build/eco_1_2/conv_tile/equiv/conv_tile.v"
def = "build/eco_1_2/conv_tile/final/conv_tile.def"
gds = "build/eco_1_2/conv_tile/final/conv_tile.gds"

# Against release 1.1's routed tile: every cell, filler and tap stays where
# it is with its master, and pins, their order, the outline and the clock
# tree stay. The five spare flops that the change uses join a clock.
[frozen]
start = "build/eco_1_1/conv_tile/final/conv_tile.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_34_3", "spare_40_3", "spare_41_3", "spare_46_3", "spare_47_3"]
reason = "release 1.2 holds STATUS.SAT in spare flop spare_34_3 on core_clk leaf clknet_leaf_128_core_clk, an ungated leaf that drives no port register, and the four registered clamps in spare flops spare_40_3, spare_41_3, spare_46_3 and spare_47_3 on r_clk, the results' own gated clock; release 1.1 left their clocks tied low"

[[mode]]
name = "func"
sdc = ["constraints/conv_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_tile.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco_1_2/src/tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco_1_2/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco_1_2/src/tb/models/fakeram_256x64.v"]

# Clock ports, driven by the top's clock buffers
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

# Tile ports meet the top's notch flops: each side of a boundary path gets
# half of the period less the setup uncertainty (derived in the tile SDC).
[[timing.port]]
name = ["ld_*", "res_*", "core_rst_n", "scan_en", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [-0.027, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["ring_rst_n", "ring_in_*", "ring_out_*", "scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 4.85]
output_ns = [-0.027, 4.85]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.85]
output_ns = [-0.027, 4.85]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Ring to core registers: a toggle handshake with held data
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_seen", "u_bridge.request_toggle"]
reason = "request and acknowledge toggles of the ring handshake, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_bridge.u_ring_rst_sync.stage1"]
reason = "the ring reset clears the core half of the handshake through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.status_held", "u_bridge.rdata_held"]
to = ["u_ring_node.out_data", "u_ring_node.status", "u_ring_node.data_byte"]
reason = "answer held in the core domain until the ring side has seen the acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.acc_addr", "u_ring_node.acc_write", "u_ring_node.data_byte"]
reason = "request held in the ring domain until the core side has seen the request toggle"

# Scan flops are swapped in after the floorplan and stitched after the first
# global placement; the RTL ties the scan outputs low
# The flag's register stands in the layout as spare flop spare_34_3, which
# equivalence pairs by the name that files.synth gives it; against the
# RTL, what it feeds rests on the random runs
[[retimed]]
registers = ["u_regs.saturated"]
reason = "the metal-only ECO of release 1.2 holds STATUS.SAT in spare flop spare_34_3, whose name no RTL register has"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are inserted in the layout, after synthesis"

# Power and IR from the power virus, with the ring clock at its real period,
# over the steady window that the bench prints
[power]
workload = "test=workload +ring_ns=10"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# The specification states its targets at the slow corner
corner = "SS"
