include = "signoff/conv_tile.limits.toml"
design = "designs/conv_tile.json"

[files]
synth = "build/conv_tile/synth/conv_tile.v"
def = "build/conv_tile/final/conv_tile.def"
gds = "build/conv_tile/final/conv_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/conv_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_tile.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
