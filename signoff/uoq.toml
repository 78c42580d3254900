include = ["signoff/uoq.limits.toml", "signoff/uoq_block.toml", "signoff/uoq_800mhz.toml"]
design = "design.json"

# The standard outline, routed in build/pnr.
[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/uoq.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

# hand-off views, committed and rebuilt by make views
[[rebuilt]]
committed = "views/uoq.lef"
built = "$pnr/handoff/uoq.lef"

[[rebuilt]]
committed = "views/uoq_*.lib"
built = "$pnr/handoff/uoq_*.lib"
