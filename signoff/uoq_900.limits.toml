# Azogues-UOQ, the micro-op queue: limits of the 900 MHz speed grade, from
# the specification. The port budgets keep their share of the period at
# 800 MHz; uncertainty, corners, grid and stack are those of the 800 MHz
# grade.

kind = "block"
kit = "asap7"

# planned size: twice the 48,000 placed instances, as a ceiling on synthesis
cells = 96000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 1.0

# clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets, functional mode: 800 MHz budgets times 1.111 / 1.25, rounded up to the next ps
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.498]
output_ns = [0.0, 0.552]

[[timing.port]]
name = "redirect_*"
modes = ["func"]
input_ns = [0.0, 0.605]

[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports, shift mode at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the workload run of the testbench
[[goal]]
figure = "bench_stream_ops_per_cycle"
min = 8.0

[[goal]]
figure = "bench_replay_ops_per_cycle"
min = 8.0

[[goal]]
figure = "bench_empty_latency_cycles"
max = 5

# the standard outline, 178.2 x 111.51 um
[[goal]]
figure = "die_area_um2"
max = 19872
