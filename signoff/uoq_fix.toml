include = ["signoff/uoq.limits.toml", "signoff/uoq_block.toml", "signoff/uoq_800mhz.toml"]
design = "tests/cases/fix_design.json"

# The metal-only fix stage's test: the patch in tests/cases that changes two
# reset values of the register block, made on the spare cells of the
# standard layout, which make builds in build/pnr and fixes in
# build/fix/pnr. The design file names the patched RTL that make writes to
# build/eco/src. Continuous integration runs the checks that judge a fix
# (frozen, equiv, placement). The design's bench expects the released reset
# values, so its runs are not part of this configuration's test.
[vars]
pnr = "build/fix/pnr"
start = "build/pnr"

[files]
synth = "build/eco/synth/uoq.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

# The fix changes routing on M1 to M4 alone, with every cell kept in place.
[frozen]
start = "$start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
