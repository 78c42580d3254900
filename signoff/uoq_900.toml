include = ["signoff/uoq_900.limits.toml", "signoff/uoq_block.toml"]
design = "design.json"

# The 900 MHz speed grade of the standard outline, routed in build/900/pnr
# (make VARIANT=900) from its own synthesis at 1.111 ns.
[vars]
pnr = "build/900/pnr"
standard = "build/pnr"

[files]
synth = "build/900/synth/uoq.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

# the grade's modes: the block's constraints at its period and budgets
[[mode]]
name = "func"
sdc = ["constraints/uoq_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoq_900_shift.sdc"]

# the workload at the grade's period
[power]
workload = "+test=workload +seed=1 +period_ns=1.111"

# the grade's power goal: release 1.1's 120 mW at 800 MHz at the same
# energy a cycle, on the workload at 900 MHz
[[goal]]
figure = "power_mw"
max = 135.0

# hand-off views, committed and rebuilt by make views
[[rebuilt]]
committed = "views/900/uoq.lef"
built = "$pnr/handoff/uoq.lef"

[[rebuilt]]
committed = "views/900/uoq_*.lib"
built = "$pnr/handoff/uoq_*.lib"

# The grade takes the standard outline's slot in the chip with the same
# pins, so its outline, ports and pins must equal the routed standard's.
[frozen]
start = "$standard/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade replaces the standard outline in the same slot of the chip's floorplan"
