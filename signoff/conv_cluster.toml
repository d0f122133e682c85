include = "signoff/conv_cluster.limits.toml"
design = "designs/conv_cluster.json"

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
