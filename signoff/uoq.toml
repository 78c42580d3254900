include = "signoff/uoq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/uoq.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/uoq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
