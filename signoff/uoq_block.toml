# What every variant shares: macros, benches, crossings and the goals of
# releases 1.2 and 1.4. The modes and the power goal follow the speed grade.

# The block holds about 14,000 flops and 24 macros, but no check of S11 or
# R7 ran out of time, and sign-off's two proofs of each surviving mutant gave
# no verdict at 1,800 s of CPU, 90 times their limits (run M1). A larger
# value would lengthen every run and decide nothing.
patience = 1

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/platform/asap7_m7/lef/fakeregfile_32x46.lef"]
gds = ["build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[macro]]
name = "fakeregfile_32x46"
lef = "build/platform/asap7_m7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/platform/asap7_m7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["tb/fakeregfile_32x46.sv"]

# the wait bound's own bench, beside the design's
[[extra_bench]]
top = "uoq_wait_bound_tb"
files = ["tb/uoq_wait_bound_tb.sv"]
plusargs = ["+test=registers +seed=1", "+test=bound2 +seed=2", "+test=bound7 +seed=3", "+test=bound0 +seed=4",
            "+test=raise +seed=5", "+test=lower +seed=6", "+test=stall_write +seed=7", "+test=core_reset +seed=8",
            "+test=cfg_reset +seed=9", "+test=single +seed=10", "+test=random +seed=11", "+test=random +seed=12"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has bits 31 to 24, which the register map reserves, so their write data is not captured"

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each through two flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "asynchronous reset input, synchronized in core_clk by three flops; dec_ready is forced low from the second and the internal reset comes from the third"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reg_port.u_cfg_reset_sync.first_stage", "u_reg_port.u_port_reset_sync.first_stage"]
reason = "asynchronous reset input, synchronized by three flops in cfg_clk for the port's cfg side and in core_clk for its core side"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_address", "u_reg_port.access_write", "u_reg_port.access_write_data"]
reason = "request fields held in cfg_clk flops from the request until its acknowledge; the core side uses them only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held in a core_clk register from the access until the next request; reg_rdata loads it when the synchronized acknowledge rises"

# Release 1.4's own target: the mixed SMT case at the reset value of the
# wait bound, now 7.
[[goal]]
figure = "bench_smt_mixed_ops_per_cycle"
min = 7.9

# Release 1.2's own target: the mixed SMT case at a wait bound of 7, from
# the smt run of the design's bench.
[[goal]]
figure = "bench_smt_mixed_bound7_ops_per_cycle"
min = 7.9
