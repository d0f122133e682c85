include = "signoff/conv_cluster.limits.toml"
design = "designs/conv_cluster.json"

# Eight tiles' GDS under the top make the decks and extraction slow
patience = 3

[files]
synth = "build/conv_cluster/synth/conv_cluster.v"
def = "build/conv_cluster/final/conv_cluster.def"
gds = "build/conv_cluster/final/conv_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/conv_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_cluster.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The hardened tile, by its routed views
[[macro]]
name = "conv_tile"
lef = "build/conv_tile/views/conv_tile.lef"
gds = "build/conv_tile/final/conv_tile.gds"
lib = { slow = "build/conv_tile/views/conv_tile.ss.lib", typical = "build/conv_tile/views/conv_tile.tt.lib", fast = "build/conv_tile/views/conv_tile.ff.lib" }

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

# Scan ports in the functional mode: chains 0 to 2 and the enable are held
# to the core clock's 450 ps, chain 3 to the ring's 4 ns
[[timing.port]]
name = ["scan_en", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_in[3]", "scan_out[3]"]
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

# The top's flops join the tiles' chains in the layout; the RTL ties the
# scan outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are stitched behind the tiles' chains in the layout, after synthesis"

# Bumps on a 50 um grid, columns alternating VDD and VSS, each fed at nine
# points on the three M9 straps under its pad (written by the grid stage)
[power]
# The workload runs the ring at its signed-off 10 ns
workload = "test=workload +ring_ns=10"
sources.VDD = [
    ["M9", 57.680, 15.715],
    ["M9", 57.680, 21.115],
    ["M9", 57.680, 26.515],
    ["M9", 63.080, 15.715],
    ["M9", 63.080, 21.115],
    ["M9", 63.080, 26.515],
    ["M9", 68.480, 15.715],
    ["M9", 68.480, 21.115],
    ["M9", 68.480, 26.515],
    ["M9", 57.680, 65.715],
    ["M9", 57.680, 71.115],
    ["M9", 57.680, 76.515],
    ["M9", 63.080, 65.715],
    ["M9", 63.080, 71.115],
    ["M9", 63.080, 76.515],
    ["M9", 68.480, 65.715],
    ["M9", 68.480, 71.115],
    ["M9", 68.480, 76.515],
    ["M9", 57.680, 115.715],
    ["M9", 57.680, 121.115],
    ["M9", 57.680, 126.515],
    ["M9", 63.080, 115.715],
    ["M9", 63.080, 121.115],
    ["M9", 63.080, 126.515],
    ["M9", 68.480, 115.715],
    ["M9", 68.480, 121.115],
    ["M9", 68.480, 126.515],
    ["M9", 57.680, 165.715],
    ["M9", 57.680, 171.115],
    ["M9", 57.680, 176.515],
    ["M9", 63.080, 165.715],
    ["M9", 63.080, 171.115],
    ["M9", 63.080, 176.515],
    ["M9", 68.480, 165.715],
    ["M9", 68.480, 171.115],
    ["M9", 68.480, 176.515],
    ["M9", 57.680, 215.715],
    ["M9", 57.680, 221.115],
    ["M9", 57.680, 226.515],
    ["M9", 63.080, 215.715],
    ["M9", 63.080, 221.115],
    ["M9", 63.080, 226.515],
    ["M9", 68.480, 215.715],
    ["M9", 68.480, 221.115],
    ["M9", 68.480, 226.515],
    ["M9", 57.680, 265.715],
    ["M9", 57.680, 271.115],
    ["M9", 57.680, 276.515],
    ["M9", 63.080, 265.715],
    ["M9", 63.080, 271.115],
    ["M9", 63.080, 276.515],
    ["M9", 68.480, 265.715],
    ["M9", 68.480, 271.115],
    ["M9", 68.480, 276.515],
    ["M9", 57.680, 315.715],
    ["M9", 57.680, 321.115],
    ["M9", 57.680, 326.515],
    ["M9", 63.080, 315.715],
    ["M9", 63.080, 321.115],
    ["M9", 63.080, 326.515],
    ["M9", 68.480, 315.715],
    ["M9", 68.480, 321.115],
    ["M9", 68.480, 326.515],
    ["M9", 57.680, 365.715],
    ["M9", 57.680, 371.115],
    ["M9", 57.680, 376.515],
    ["M9", 63.080, 365.715],
    ["M9", 63.080, 371.115],
    ["M9", 63.080, 376.515],
    ["M9", 68.480, 365.715],
    ["M9", 68.480, 371.115],
    ["M9", 68.480, 376.515],
    ["M9", 57.680, 415.715],
    ["M9", 57.680, 421.115],
    ["M9", 57.680, 426.515],
    ["M9", 63.080, 415.715],
    ["M9", 63.080, 421.115],
    ["M9", 63.080, 426.515],
    ["M9", 68.480, 415.715],
    ["M9", 68.480, 421.115],
    ["M9", 68.480, 426.515],
    ["M9", 57.680, 465.715],
    ["M9", 57.680, 471.115],
    ["M9", 57.680, 476.515],
    ["M9", 63.080, 465.715],
    ["M9", 63.080, 471.115],
    ["M9", 63.080, 476.515],
    ["M9", 68.480, 465.715],
    ["M9", 68.480, 471.115],
    ["M9", 68.480, 476.515],
    ["M9", 57.680, 515.715],
    ["M9", 57.680, 521.115],
    ["M9", 57.680, 526.515],
    ["M9", 63.080, 515.715],
    ["M9", 63.080, 521.115],
    ["M9", 63.080, 526.515],
    ["M9", 68.480, 515.715],
    ["M9", 68.480, 521.115],
    ["M9", 68.480, 526.515],
    ["M9", 57.680, 565.715],
    ["M9", 57.680, 571.115],
    ["M9", 57.680, 576.515],
    ["M9", 63.080, 565.715],
    ["M9", 63.080, 571.115],
    ["M9", 63.080, 576.515],
    ["M9", 68.480, 565.715],
    ["M9", 68.480, 571.115],
    ["M9", 68.480, 576.515],
    ["M9", 57.680, 615.715],
    ["M9", 57.680, 621.115],
    ["M9", 57.680, 626.515],
    ["M9", 63.080, 615.715],
    ["M9", 63.080, 621.115],
    ["M9", 63.080, 626.515],
    ["M9", 68.480, 615.715],
    ["M9", 68.480, 621.115],
    ["M9", 68.480, 626.515],
    ["M9", 57.680, 665.715],
    ["M9", 57.680, 671.115],
    ["M9", 57.680, 676.515],
    ["M9", 63.080, 665.715],
    ["M9", 63.080, 671.115],
    ["M9", 63.080, 676.515],
    ["M9", 68.480, 665.715],
    ["M9", 68.480, 671.115],
    ["M9", 68.480, 676.515],
    ["M9", 57.680, 715.715],
    ["M9", 57.680, 721.115],
    ["M9", 57.680, 726.515],
    ["M9", 63.080, 715.715],
    ["M9", 63.080, 721.115],
    ["M9", 63.080, 726.515],
    ["M9", 68.480, 715.715],
    ["M9", 68.480, 721.115],
    ["M9", 68.480, 726.515],
    ["M9", 157.680, 15.715],
    ["M9", 157.680, 21.115],
    ["M9", 157.680, 26.515],
    ["M9", 163.080, 15.715],
    ["M9", 163.080, 21.115],
    ["M9", 163.080, 26.515],
    ["M9", 168.480, 15.715],
    ["M9", 168.480, 21.115],
    ["M9", 168.480, 26.515],
    ["M9", 157.680, 65.715],
    ["M9", 157.680, 71.115],
    ["M9", 157.680, 76.515],
    ["M9", 163.080, 65.715],
    ["M9", 163.080, 71.115],
    ["M9", 163.080, 76.515],
    ["M9", 168.480, 65.715],
    ["M9", 168.480, 71.115],
    ["M9", 168.480, 76.515],
    ["M9", 157.680, 115.715],
    ["M9", 157.680, 121.115],
    ["M9", 157.680, 126.515],
    ["M9", 163.080, 115.715],
    ["M9", 163.080, 121.115],
    ["M9", 163.080, 126.515],
    ["M9", 168.480, 115.715],
    ["M9", 168.480, 121.115],
    ["M9", 168.480, 126.515],
    ["M9", 157.680, 165.715],
    ["M9", 157.680, 171.115],
    ["M9", 157.680, 176.515],
    ["M9", 163.080, 165.715],
    ["M9", 163.080, 171.115],
    ["M9", 163.080, 176.515],
    ["M9", 168.480, 165.715],
    ["M9", 168.480, 171.115],
    ["M9", 168.480, 176.515],
    ["M9", 157.680, 215.715],
    ["M9", 157.680, 221.115],
    ["M9", 157.680, 226.515],
    ["M9", 163.080, 215.715],
    ["M9", 163.080, 221.115],
    ["M9", 163.080, 226.515],
    ["M9", 168.480, 215.715],
    ["M9", 168.480, 221.115],
    ["M9", 168.480, 226.515],
    ["M9", 157.680, 265.715],
    ["M9", 157.680, 271.115],
    ["M9", 157.680, 276.515],
    ["M9", 163.080, 265.715],
    ["M9", 163.080, 271.115],
    ["M9", 163.080, 276.515],
    ["M9", 168.480, 265.715],
    ["M9", 168.480, 271.115],
    ["M9", 168.480, 276.515],
    ["M9", 157.680, 315.715],
    ["M9", 157.680, 321.115],
    ["M9", 157.680, 326.515],
    ["M9", 163.080, 315.715],
    ["M9", 163.080, 321.115],
    ["M9", 163.080, 326.515],
    ["M9", 168.480, 315.715],
    ["M9", 168.480, 321.115],
    ["M9", 168.480, 326.515],
    ["M9", 157.680, 365.715],
    ["M9", 157.680, 371.115],
    ["M9", 157.680, 376.515],
    ["M9", 163.080, 365.715],
    ["M9", 163.080, 371.115],
    ["M9", 163.080, 376.515],
    ["M9", 168.480, 365.715],
    ["M9", 168.480, 371.115],
    ["M9", 168.480, 376.515],
    ["M9", 157.680, 415.715],
    ["M9", 157.680, 421.115],
    ["M9", 157.680, 426.515],
    ["M9", 163.080, 415.715],
    ["M9", 163.080, 421.115],
    ["M9", 163.080, 426.515],
    ["M9", 168.480, 415.715],
    ["M9", 168.480, 421.115],
    ["M9", 168.480, 426.515],
    ["M9", 157.680, 465.715],
    ["M9", 157.680, 471.115],
    ["M9", 157.680, 476.515],
    ["M9", 163.080, 465.715],
    ["M9", 163.080, 471.115],
    ["M9", 163.080, 476.515],
    ["M9", 168.480, 465.715],
    ["M9", 168.480, 471.115],
    ["M9", 168.480, 476.515],
    ["M9", 157.680, 515.715],
    ["M9", 157.680, 521.115],
    ["M9", 157.680, 526.515],
    ["M9", 163.080, 515.715],
    ["M9", 163.080, 521.115],
    ["M9", 163.080, 526.515],
    ["M9", 168.480, 515.715],
    ["M9", 168.480, 521.115],
    ["M9", 168.480, 526.515],
    ["M9", 157.680, 565.715],
    ["M9", 157.680, 571.115],
    ["M9", 157.680, 576.515],
    ["M9", 163.080, 565.715],
    ["M9", 163.080, 571.115],
    ["M9", 163.080, 576.515],
    ["M9", 168.480, 565.715],
    ["M9", 168.480, 571.115],
    ["M9", 168.480, 576.515],
    ["M9", 157.680, 615.715],
    ["M9", 157.680, 621.115],
    ["M9", 157.680, 626.515],
    ["M9", 163.080, 615.715],
    ["M9", 163.080, 621.115],
    ["M9", 163.080, 626.515],
    ["M9", 168.480, 615.715],
    ["M9", 168.480, 621.115],
    ["M9", 168.480, 626.515],
    ["M9", 157.680, 665.715],
    ["M9", 157.680, 671.115],
    ["M9", 157.680, 676.515],
    ["M9", 163.080, 665.715],
    ["M9", 163.080, 671.115],
    ["M9", 163.080, 676.515],
    ["M9", 168.480, 665.715],
    ["M9", 168.480, 671.115],
    ["M9", 168.480, 676.515],
    ["M9", 157.680, 715.715],
    ["M9", 157.680, 721.115],
    ["M9", 157.680, 726.515],
    ["M9", 163.080, 715.715],
    ["M9", 163.080, 721.115],
    ["M9", 163.080, 726.515],
    ["M9", 168.480, 715.715],
    ["M9", 168.480, 721.115],
    ["M9", 168.480, 726.515],
    ["M9", 257.680, 15.715],
    ["M9", 257.680, 21.115],
    ["M9", 257.680, 26.515],
    ["M9", 263.080, 15.715],
    ["M9", 263.080, 21.115],
    ["M9", 263.080, 26.515],
    ["M9", 268.480, 15.715],
    ["M9", 268.480, 21.115],
    ["M9", 268.480, 26.515],
    ["M9", 257.680, 65.715],
    ["M9", 257.680, 71.115],
    ["M9", 257.680, 76.515],
    ["M9", 263.080, 65.715],
    ["M9", 263.080, 71.115],
    ["M9", 263.080, 76.515],
    ["M9", 268.480, 65.715],
    ["M9", 268.480, 71.115],
    ["M9", 268.480, 76.515],
    ["M9", 257.680, 115.715],
    ["M9", 257.680, 121.115],
    ["M9", 257.680, 126.515],
    ["M9", 263.080, 115.715],
    ["M9", 263.080, 121.115],
    ["M9", 263.080, 126.515],
    ["M9", 268.480, 115.715],
    ["M9", 268.480, 121.115],
    ["M9", 268.480, 126.515],
    ["M9", 257.680, 165.715],
    ["M9", 257.680, 171.115],
    ["M9", 257.680, 176.515],
    ["M9", 263.080, 165.715],
    ["M9", 263.080, 171.115],
    ["M9", 263.080, 176.515],
    ["M9", 268.480, 165.715],
    ["M9", 268.480, 171.115],
    ["M9", 268.480, 176.515],
    ["M9", 257.680, 215.715],
    ["M9", 257.680, 221.115],
    ["M9", 257.680, 226.515],
    ["M9", 263.080, 215.715],
    ["M9", 263.080, 221.115],
    ["M9", 263.080, 226.515],
    ["M9", 268.480, 215.715],
    ["M9", 268.480, 221.115],
    ["M9", 268.480, 226.515],
    ["M9", 257.680, 265.715],
    ["M9", 257.680, 271.115],
    ["M9", 257.680, 276.515],
    ["M9", 263.080, 265.715],
    ["M9", 263.080, 271.115],
    ["M9", 263.080, 276.515],
    ["M9", 268.480, 265.715],
    ["M9", 268.480, 271.115],
    ["M9", 268.480, 276.515],
    ["M9", 257.680, 315.715],
    ["M9", 257.680, 321.115],
    ["M9", 257.680, 326.515],
    ["M9", 263.080, 315.715],
    ["M9", 263.080, 321.115],
    ["M9", 263.080, 326.515],
    ["M9", 268.480, 315.715],
    ["M9", 268.480, 321.115],
    ["M9", 268.480, 326.515],
    ["M9", 257.680, 365.715],
    ["M9", 257.680, 371.115],
    ["M9", 257.680, 376.515],
    ["M9", 263.080, 365.715],
    ["M9", 263.080, 371.115],
    ["M9", 263.080, 376.515],
    ["M9", 268.480, 365.715],
    ["M9", 268.480, 371.115],
    ["M9", 268.480, 376.515],
    ["M9", 257.680, 415.715],
    ["M9", 257.680, 421.115],
    ["M9", 257.680, 426.515],
    ["M9", 263.080, 415.715],
    ["M9", 263.080, 421.115],
    ["M9", 263.080, 426.515],
    ["M9", 268.480, 415.715],
    ["M9", 268.480, 421.115],
    ["M9", 268.480, 426.515],
    ["M9", 257.680, 465.715],
    ["M9", 257.680, 471.115],
    ["M9", 257.680, 476.515],
    ["M9", 263.080, 465.715],
    ["M9", 263.080, 471.115],
    ["M9", 263.080, 476.515],
    ["M9", 268.480, 465.715],
    ["M9", 268.480, 471.115],
    ["M9", 268.480, 476.515],
    ["M9", 257.680, 515.715],
    ["M9", 257.680, 521.115],
    ["M9", 257.680, 526.515],
    ["M9", 263.080, 515.715],
    ["M9", 263.080, 521.115],
    ["M9", 263.080, 526.515],
    ["M9", 268.480, 515.715],
    ["M9", 268.480, 521.115],
    ["M9", 268.480, 526.515],
    ["M9", 257.680, 565.715],
    ["M9", 257.680, 571.115],
    ["M9", 257.680, 576.515],
    ["M9", 263.080, 565.715],
    ["M9", 263.080, 571.115],
    ["M9", 263.080, 576.515],
    ["M9", 268.480, 565.715],
    ["M9", 268.480, 571.115],
    ["M9", 268.480, 576.515],
    ["M9", 257.680, 615.715],
    ["M9", 257.680, 621.115],
    ["M9", 257.680, 626.515],
    ["M9", 263.080, 615.715],
    ["M9", 263.080, 621.115],
    ["M9", 263.080, 626.515],
    ["M9", 268.480, 615.715],
    ["M9", 268.480, 621.115],
    ["M9", 268.480, 626.515],
    ["M9", 257.680, 665.715],
    ["M9", 257.680, 671.115],
    ["M9", 257.680, 676.515],
    ["M9", 263.080, 665.715],
    ["M9", 263.080, 671.115],
    ["M9", 263.080, 676.515],
    ["M9", 268.480, 665.715],
    ["M9", 268.480, 671.115],
    ["M9", 268.480, 676.515],
    ["M9", 257.680, 715.715],
    ["M9", 257.680, 721.115],
    ["M9", 257.680, 726.515],
    ["M9", 263.080, 715.715],
    ["M9", 263.080, 721.115],
    ["M9", 263.080, 726.515],
    ["M9", 268.480, 715.715],
    ["M9", 268.480, 721.115],
    ["M9", 268.480, 726.515],
]
sources.VSS = [
    ["M9", 7.680, 15.715],
    ["M9", 7.680, 21.115],
    ["M9", 7.680, 26.515],
    ["M9", 13.080, 15.715],
    ["M9", 13.080, 21.115],
    ["M9", 13.080, 26.515],
    ["M9", 18.480, 15.715],
    ["M9", 18.480, 21.115],
    ["M9", 18.480, 26.515],
    ["M9", 7.680, 65.715],
    ["M9", 7.680, 71.115],
    ["M9", 7.680, 76.515],
    ["M9", 13.080, 65.715],
    ["M9", 13.080, 71.115],
    ["M9", 13.080, 76.515],
    ["M9", 18.480, 65.715],
    ["M9", 18.480, 71.115],
    ["M9", 18.480, 76.515],
    ["M9", 7.680, 115.715],
    ["M9", 7.680, 121.115],
    ["M9", 7.680, 126.515],
    ["M9", 13.080, 115.715],
    ["M9", 13.080, 121.115],
    ["M9", 13.080, 126.515],
    ["M9", 18.480, 115.715],
    ["M9", 18.480, 121.115],
    ["M9", 18.480, 126.515],
    ["M9", 7.680, 165.715],
    ["M9", 7.680, 171.115],
    ["M9", 7.680, 176.515],
    ["M9", 13.080, 165.715],
    ["M9", 13.080, 171.115],
    ["M9", 13.080, 176.515],
    ["M9", 18.480, 165.715],
    ["M9", 18.480, 171.115],
    ["M9", 18.480, 176.515],
    ["M9", 7.680, 215.715],
    ["M9", 7.680, 221.115],
    ["M9", 7.680, 226.515],
    ["M9", 13.080, 215.715],
    ["M9", 13.080, 221.115],
    ["M9", 13.080, 226.515],
    ["M9", 18.480, 215.715],
    ["M9", 18.480, 221.115],
    ["M9", 18.480, 226.515],
    ["M9", 7.680, 265.715],
    ["M9", 7.680, 271.115],
    ["M9", 7.680, 276.515],
    ["M9", 13.080, 265.715],
    ["M9", 13.080, 271.115],
    ["M9", 13.080, 276.515],
    ["M9", 18.480, 265.715],
    ["M9", 18.480, 271.115],
    ["M9", 18.480, 276.515],
    ["M9", 7.680, 315.715],
    ["M9", 7.680, 321.115],
    ["M9", 7.680, 326.515],
    ["M9", 13.080, 315.715],
    ["M9", 13.080, 321.115],
    ["M9", 13.080, 326.515],
    ["M9", 18.480, 315.715],
    ["M9", 18.480, 321.115],
    ["M9", 18.480, 326.515],
    ["M9", 7.680, 365.715],
    ["M9", 7.680, 371.115],
    ["M9", 7.680, 376.515],
    ["M9", 13.080, 365.715],
    ["M9", 13.080, 371.115],
    ["M9", 13.080, 376.515],
    ["M9", 18.480, 365.715],
    ["M9", 18.480, 371.115],
    ["M9", 18.480, 376.515],
    ["M9", 7.680, 415.715],
    ["M9", 7.680, 421.115],
    ["M9", 7.680, 426.515],
    ["M9", 13.080, 415.715],
    ["M9", 13.080, 421.115],
    ["M9", 13.080, 426.515],
    ["M9", 18.480, 415.715],
    ["M9", 18.480, 421.115],
    ["M9", 18.480, 426.515],
    ["M9", 7.680, 465.715],
    ["M9", 7.680, 471.115],
    ["M9", 7.680, 476.515],
    ["M9", 13.080, 465.715],
    ["M9", 13.080, 471.115],
    ["M9", 13.080, 476.515],
    ["M9", 18.480, 465.715],
    ["M9", 18.480, 471.115],
    ["M9", 18.480, 476.515],
    ["M9", 7.680, 515.715],
    ["M9", 7.680, 521.115],
    ["M9", 7.680, 526.515],
    ["M9", 13.080, 515.715],
    ["M9", 13.080, 521.115],
    ["M9", 13.080, 526.515],
    ["M9", 18.480, 515.715],
    ["M9", 18.480, 521.115],
    ["M9", 18.480, 526.515],
    ["M9", 7.680, 565.715],
    ["M9", 7.680, 571.115],
    ["M9", 7.680, 576.515],
    ["M9", 13.080, 565.715],
    ["M9", 13.080, 571.115],
    ["M9", 13.080, 576.515],
    ["M9", 18.480, 565.715],
    ["M9", 18.480, 571.115],
    ["M9", 18.480, 576.515],
    ["M9", 7.680, 615.715],
    ["M9", 7.680, 621.115],
    ["M9", 7.680, 626.515],
    ["M9", 13.080, 615.715],
    ["M9", 13.080, 621.115],
    ["M9", 13.080, 626.515],
    ["M9", 18.480, 615.715],
    ["M9", 18.480, 621.115],
    ["M9", 18.480, 626.515],
    ["M9", 7.680, 665.715],
    ["M9", 7.680, 671.115],
    ["M9", 7.680, 676.515],
    ["M9", 13.080, 665.715],
    ["M9", 13.080, 671.115],
    ["M9", 13.080, 676.515],
    ["M9", 18.480, 665.715],
    ["M9", 18.480, 671.115],
    ["M9", 18.480, 676.515],
    ["M9", 7.680, 715.715],
    ["M9", 7.680, 721.115],
    ["M9", 7.680, 726.515],
    ["M9", 13.080, 715.715],
    ["M9", 13.080, 721.115],
    ["M9", 13.080, 726.515],
    ["M9", 18.480, 715.715],
    ["M9", 18.480, 721.115],
    ["M9", 18.480, 726.515],
    ["M9", 107.680, 15.715],
    ["M9", 107.680, 21.115],
    ["M9", 107.680, 26.515],
    ["M9", 113.080, 15.715],
    ["M9", 113.080, 21.115],
    ["M9", 113.080, 26.515],
    ["M9", 118.480, 15.715],
    ["M9", 118.480, 21.115],
    ["M9", 118.480, 26.515],
    ["M9", 107.680, 65.715],
    ["M9", 107.680, 71.115],
    ["M9", 107.680, 76.515],
    ["M9", 113.080, 65.715],
    ["M9", 113.080, 71.115],
    ["M9", 113.080, 76.515],
    ["M9", 118.480, 65.715],
    ["M9", 118.480, 71.115],
    ["M9", 118.480, 76.515],
    ["M9", 107.680, 115.715],
    ["M9", 107.680, 121.115],
    ["M9", 107.680, 126.515],
    ["M9", 113.080, 115.715],
    ["M9", 113.080, 121.115],
    ["M9", 113.080, 126.515],
    ["M9", 118.480, 115.715],
    ["M9", 118.480, 121.115],
    ["M9", 118.480, 126.515],
    ["M9", 107.680, 165.715],
    ["M9", 107.680, 171.115],
    ["M9", 107.680, 176.515],
    ["M9", 113.080, 165.715],
    ["M9", 113.080, 171.115],
    ["M9", 113.080, 176.515],
    ["M9", 118.480, 165.715],
    ["M9", 118.480, 171.115],
    ["M9", 118.480, 176.515],
    ["M9", 107.680, 215.715],
    ["M9", 107.680, 221.115],
    ["M9", 107.680, 226.515],
    ["M9", 113.080, 215.715],
    ["M9", 113.080, 221.115],
    ["M9", 113.080, 226.515],
    ["M9", 118.480, 215.715],
    ["M9", 118.480, 221.115],
    ["M9", 118.480, 226.515],
    ["M9", 107.680, 265.715],
    ["M9", 107.680, 271.115],
    ["M9", 107.680, 276.515],
    ["M9", 113.080, 265.715],
    ["M9", 113.080, 271.115],
    ["M9", 113.080, 276.515],
    ["M9", 118.480, 265.715],
    ["M9", 118.480, 271.115],
    ["M9", 118.480, 276.515],
    ["M9", 107.680, 315.715],
    ["M9", 107.680, 321.115],
    ["M9", 107.680, 326.515],
    ["M9", 113.080, 315.715],
    ["M9", 113.080, 321.115],
    ["M9", 113.080, 326.515],
    ["M9", 118.480, 315.715],
    ["M9", 118.480, 321.115],
    ["M9", 118.480, 326.515],
    ["M9", 107.680, 365.715],
    ["M9", 107.680, 371.115],
    ["M9", 107.680, 376.515],
    ["M9", 113.080, 365.715],
    ["M9", 113.080, 371.115],
    ["M9", 113.080, 376.515],
    ["M9", 118.480, 365.715],
    ["M9", 118.480, 371.115],
    ["M9", 118.480, 376.515],
    ["M9", 107.680, 415.715],
    ["M9", 107.680, 421.115],
    ["M9", 107.680, 426.515],
    ["M9", 113.080, 415.715],
    ["M9", 113.080, 421.115],
    ["M9", 113.080, 426.515],
    ["M9", 118.480, 415.715],
    ["M9", 118.480, 421.115],
    ["M9", 118.480, 426.515],
    ["M9", 107.680, 465.715],
    ["M9", 107.680, 471.115],
    ["M9", 107.680, 476.515],
    ["M9", 113.080, 465.715],
    ["M9", 113.080, 471.115],
    ["M9", 113.080, 476.515],
    ["M9", 118.480, 465.715],
    ["M9", 118.480, 471.115],
    ["M9", 118.480, 476.515],
    ["M9", 107.680, 515.715],
    ["M9", 107.680, 521.115],
    ["M9", 107.680, 526.515],
    ["M9", 113.080, 515.715],
    ["M9", 113.080, 521.115],
    ["M9", 113.080, 526.515],
    ["M9", 118.480, 515.715],
    ["M9", 118.480, 521.115],
    ["M9", 118.480, 526.515],
    ["M9", 107.680, 565.715],
    ["M9", 107.680, 571.115],
    ["M9", 107.680, 576.515],
    ["M9", 113.080, 565.715],
    ["M9", 113.080, 571.115],
    ["M9", 113.080, 576.515],
    ["M9", 118.480, 565.715],
    ["M9", 118.480, 571.115],
    ["M9", 118.480, 576.515],
    ["M9", 107.680, 615.715],
    ["M9", 107.680, 621.115],
    ["M9", 107.680, 626.515],
    ["M9", 113.080, 615.715],
    ["M9", 113.080, 621.115],
    ["M9", 113.080, 626.515],
    ["M9", 118.480, 615.715],
    ["M9", 118.480, 621.115],
    ["M9", 118.480, 626.515],
    ["M9", 107.680, 665.715],
    ["M9", 107.680, 671.115],
    ["M9", 107.680, 676.515],
    ["M9", 113.080, 665.715],
    ["M9", 113.080, 671.115],
    ["M9", 113.080, 676.515],
    ["M9", 118.480, 665.715],
    ["M9", 118.480, 671.115],
    ["M9", 118.480, 676.515],
    ["M9", 107.680, 715.715],
    ["M9", 107.680, 721.115],
    ["M9", 107.680, 726.515],
    ["M9", 113.080, 715.715],
    ["M9", 113.080, 721.115],
    ["M9", 113.080, 726.515],
    ["M9", 118.480, 715.715],
    ["M9", 118.480, 721.115],
    ["M9", 118.480, 726.515],
    ["M9", 207.680, 15.715],
    ["M9", 207.680, 21.115],
    ["M9", 207.680, 26.515],
    ["M9", 213.080, 15.715],
    ["M9", 213.080, 21.115],
    ["M9", 213.080, 26.515],
    ["M9", 218.480, 15.715],
    ["M9", 218.480, 21.115],
    ["M9", 218.480, 26.515],
    ["M9", 207.680, 65.715],
    ["M9", 207.680, 71.115],
    ["M9", 207.680, 76.515],
    ["M9", 213.080, 65.715],
    ["M9", 213.080, 71.115],
    ["M9", 213.080, 76.515],
    ["M9", 218.480, 65.715],
    ["M9", 218.480, 71.115],
    ["M9", 218.480, 76.515],
    ["M9", 207.680, 115.715],
    ["M9", 207.680, 121.115],
    ["M9", 207.680, 126.515],
    ["M9", 213.080, 115.715],
    ["M9", 213.080, 121.115],
    ["M9", 213.080, 126.515],
    ["M9", 218.480, 115.715],
    ["M9", 218.480, 121.115],
    ["M9", 218.480, 126.515],
    ["M9", 207.680, 165.715],
    ["M9", 207.680, 171.115],
    ["M9", 207.680, 176.515],
    ["M9", 213.080, 165.715],
    ["M9", 213.080, 171.115],
    ["M9", 213.080, 176.515],
    ["M9", 218.480, 165.715],
    ["M9", 218.480, 171.115],
    ["M9", 218.480, 176.515],
    ["M9", 207.680, 215.715],
    ["M9", 207.680, 221.115],
    ["M9", 207.680, 226.515],
    ["M9", 213.080, 215.715],
    ["M9", 213.080, 221.115],
    ["M9", 213.080, 226.515],
    ["M9", 218.480, 215.715],
    ["M9", 218.480, 221.115],
    ["M9", 218.480, 226.515],
    ["M9", 207.680, 265.715],
    ["M9", 207.680, 271.115],
    ["M9", 207.680, 276.515],
    ["M9", 213.080, 265.715],
    ["M9", 213.080, 271.115],
    ["M9", 213.080, 276.515],
    ["M9", 218.480, 265.715],
    ["M9", 218.480, 271.115],
    ["M9", 218.480, 276.515],
    ["M9", 207.680, 315.715],
    ["M9", 207.680, 321.115],
    ["M9", 207.680, 326.515],
    ["M9", 213.080, 315.715],
    ["M9", 213.080, 321.115],
    ["M9", 213.080, 326.515],
    ["M9", 218.480, 315.715],
    ["M9", 218.480, 321.115],
    ["M9", 218.480, 326.515],
    ["M9", 207.680, 365.715],
    ["M9", 207.680, 371.115],
    ["M9", 207.680, 376.515],
    ["M9", 213.080, 365.715],
    ["M9", 213.080, 371.115],
    ["M9", 213.080, 376.515],
    ["M9", 218.480, 365.715],
    ["M9", 218.480, 371.115],
    ["M9", 218.480, 376.515],
    ["M9", 207.680, 415.715],
    ["M9", 207.680, 421.115],
    ["M9", 207.680, 426.515],
    ["M9", 213.080, 415.715],
    ["M9", 213.080, 421.115],
    ["M9", 213.080, 426.515],
    ["M9", 218.480, 415.715],
    ["M9", 218.480, 421.115],
    ["M9", 218.480, 426.515],
    ["M9", 207.680, 465.715],
    ["M9", 207.680, 471.115],
    ["M9", 207.680, 476.515],
    ["M9", 213.080, 465.715],
    ["M9", 213.080, 471.115],
    ["M9", 213.080, 476.515],
    ["M9", 218.480, 465.715],
    ["M9", 218.480, 471.115],
    ["M9", 218.480, 476.515],
    ["M9", 207.680, 515.715],
    ["M9", 207.680, 521.115],
    ["M9", 207.680, 526.515],
    ["M9", 213.080, 515.715],
    ["M9", 213.080, 521.115],
    ["M9", 213.080, 526.515],
    ["M9", 218.480, 515.715],
    ["M9", 218.480, 521.115],
    ["M9", 218.480, 526.515],
    ["M9", 207.680, 565.715],
    ["M9", 207.680, 571.115],
    ["M9", 207.680, 576.515],
    ["M9", 213.080, 565.715],
    ["M9", 213.080, 571.115],
    ["M9", 213.080, 576.515],
    ["M9", 218.480, 565.715],
    ["M9", 218.480, 571.115],
    ["M9", 218.480, 576.515],
    ["M9", 207.680, 615.715],
    ["M9", 207.680, 621.115],
    ["M9", 207.680, 626.515],
    ["M9", 213.080, 615.715],
    ["M9", 213.080, 621.115],
    ["M9", 213.080, 626.515],
    ["M9", 218.480, 615.715],
    ["M9", 218.480, 621.115],
    ["M9", 218.480, 626.515],
    ["M9", 207.680, 665.715],
    ["M9", 207.680, 671.115],
    ["M9", 207.680, 676.515],
    ["M9", 213.080, 665.715],
    ["M9", 213.080, 671.115],
    ["M9", 213.080, 676.515],
    ["M9", 218.480, 665.715],
    ["M9", 218.480, 671.115],
    ["M9", 218.480, 676.515],
    ["M9", 207.680, 715.715],
    ["M9", 207.680, 721.115],
    ["M9", 207.680, 726.515],
    ["M9", 213.080, 715.715],
    ["M9", 213.080, 721.115],
    ["M9", 213.080, 726.515],
    ["M9", 218.480, 715.715],
    ["M9", 218.480, 721.115],
    ["M9", 218.480, 726.515],
    ["M9", 307.680, 15.715],
    ["M9", 307.680, 21.115],
    ["M9", 307.680, 26.515],
    ["M9", 313.080, 15.715],
    ["M9", 313.080, 21.115],
    ["M9", 313.080, 26.515],
    ["M9", 318.480, 15.715],
    ["M9", 318.480, 21.115],
    ["M9", 318.480, 26.515],
    ["M9", 307.680, 65.715],
    ["M9", 307.680, 71.115],
    ["M9", 307.680, 76.515],
    ["M9", 313.080, 65.715],
    ["M9", 313.080, 71.115],
    ["M9", 313.080, 76.515],
    ["M9", 318.480, 65.715],
    ["M9", 318.480, 71.115],
    ["M9", 318.480, 76.515],
    ["M9", 307.680, 115.715],
    ["M9", 307.680, 121.115],
    ["M9", 307.680, 126.515],
    ["M9", 313.080, 115.715],
    ["M9", 313.080, 121.115],
    ["M9", 313.080, 126.515],
    ["M9", 318.480, 115.715],
    ["M9", 318.480, 121.115],
    ["M9", 318.480, 126.515],
    ["M9", 307.680, 165.715],
    ["M9", 307.680, 171.115],
    ["M9", 307.680, 176.515],
    ["M9", 313.080, 165.715],
    ["M9", 313.080, 171.115],
    ["M9", 313.080, 176.515],
    ["M9", 318.480, 165.715],
    ["M9", 318.480, 171.115],
    ["M9", 318.480, 176.515],
    ["M9", 307.680, 215.715],
    ["M9", 307.680, 221.115],
    ["M9", 307.680, 226.515],
    ["M9", 313.080, 215.715],
    ["M9", 313.080, 221.115],
    ["M9", 313.080, 226.515],
    ["M9", 318.480, 215.715],
    ["M9", 318.480, 221.115],
    ["M9", 318.480, 226.515],
    ["M9", 307.680, 265.715],
    ["M9", 307.680, 271.115],
    ["M9", 307.680, 276.515],
    ["M9", 313.080, 265.715],
    ["M9", 313.080, 271.115],
    ["M9", 313.080, 276.515],
    ["M9", 318.480, 265.715],
    ["M9", 318.480, 271.115],
    ["M9", 318.480, 276.515],
    ["M9", 307.680, 315.715],
    ["M9", 307.680, 321.115],
    ["M9", 307.680, 326.515],
    ["M9", 313.080, 315.715],
    ["M9", 313.080, 321.115],
    ["M9", 313.080, 326.515],
    ["M9", 318.480, 315.715],
    ["M9", 318.480, 321.115],
    ["M9", 318.480, 326.515],
    ["M9", 307.680, 365.715],
    ["M9", 307.680, 371.115],
    ["M9", 307.680, 376.515],
    ["M9", 313.080, 365.715],
    ["M9", 313.080, 371.115],
    ["M9", 313.080, 376.515],
    ["M9", 318.480, 365.715],
    ["M9", 318.480, 371.115],
    ["M9", 318.480, 376.515],
    ["M9", 307.680, 415.715],
    ["M9", 307.680, 421.115],
    ["M9", 307.680, 426.515],
    ["M9", 313.080, 415.715],
    ["M9", 313.080, 421.115],
    ["M9", 313.080, 426.515],
    ["M9", 318.480, 415.715],
    ["M9", 318.480, 421.115],
    ["M9", 318.480, 426.515],
    ["M9", 307.680, 465.715],
    ["M9", 307.680, 471.115],
    ["M9", 307.680, 476.515],
    ["M9", 313.080, 465.715],
    ["M9", 313.080, 471.115],
    ["M9", 313.080, 476.515],
    ["M9", 318.480, 465.715],
    ["M9", 318.480, 471.115],
    ["M9", 318.480, 476.515],
    ["M9", 307.680, 515.715],
    ["M9", 307.680, 521.115],
    ["M9", 307.680, 526.515],
    ["M9", 313.080, 515.715],
    ["M9", 313.080, 521.115],
    ["M9", 313.080, 526.515],
    ["M9", 318.480, 515.715],
    ["M9", 318.480, 521.115],
    ["M9", 318.480, 526.515],
    ["M9", 307.680, 565.715],
    ["M9", 307.680, 571.115],
    ["M9", 307.680, 576.515],
    ["M9", 313.080, 565.715],
    ["M9", 313.080, 571.115],
    ["M9", 313.080, 576.515],
    ["M9", 318.480, 565.715],
    ["M9", 318.480, 571.115],
    ["M9", 318.480, 576.515],
    ["M9", 307.680, 615.715],
    ["M9", 307.680, 621.115],
    ["M9", 307.680, 626.515],
    ["M9", 313.080, 615.715],
    ["M9", 313.080, 621.115],
    ["M9", 313.080, 626.515],
    ["M9", 318.480, 615.715],
    ["M9", 318.480, 621.115],
    ["M9", 318.480, 626.515],
    ["M9", 307.680, 665.715],
    ["M9", 307.680, 671.115],
    ["M9", 307.680, 676.515],
    ["M9", 313.080, 665.715],
    ["M9", 313.080, 671.115],
    ["M9", 313.080, 676.515],
    ["M9", 318.480, 665.715],
    ["M9", 318.480, 671.115],
    ["M9", 318.480, 676.515],
    ["M9", 307.680, 715.715],
    ["M9", 307.680, 721.115],
    ["M9", 307.680, 726.515],
    ["M9", 313.080, 715.715],
    ["M9", 313.080, 721.115],
    ["M9", 313.080, 726.515],
    ["M9", 318.480, 715.715],
    ["M9", 318.480, 721.115],
    ["M9", 318.480, 726.515],
]
