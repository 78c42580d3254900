# The 800 MHz grade's modes and power goal, shared by the standard outline
# and the compact derivative.
[[mode]]
name = "func"
sdc = ["constraints/uoq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoq_shift.sdc"]

# Release 1.1's own target, from gating the SRAM clocks. Like the figure of
# release 1.0 it rests on the macro's stated power, so it is an estimate.
[[goal]]
figure = "power_mw"
max = 120.0
