include = "signoff/uoq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/uoq.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/uoq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoq_shift.sdc"]
