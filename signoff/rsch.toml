include = "signoff/rsch.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rsch/synth/rsch.v"
def = "build/rsch/final/rsch.def"
gds = "build/rsch/final/rsch.gds"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rsch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsch_shift.sdc"]
