include = ["signoff/uoq.limits.toml", "signoff/uoq_block.toml", "signoff/uoq_800mhz.toml"]
design = "design.json"

# The compact derivative, routed in build/compact/pnr (make OUTLINE=compact).
[vars]
pnr = "build/compact/pnr"

[files]
synth = "build/synth/uoq.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

# hand-off views, committed and rebuilt by make views
[[rebuilt]]
committed = "views/compact/uoq.lef"
built = "$pnr/handoff/uoq.lef"

[[rebuilt]]
committed = "views/compact/uoq_*.lib"
built = "$pnr/handoff/uoq_*.lib"

# the derivative's own target
[[goal]]
figure = "die_area_um2"
max = 17000.0
