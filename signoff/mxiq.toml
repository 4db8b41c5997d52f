# Sign-off configuration of the flat block mxiq
include = "signoff/mxiq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/mxiq.v"
def = "build/flow/results/asap7/mxiq/base/6_final.def"
gds = "build/flow/results/asap7/mxiq/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories with their behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

# Bump sites on M9, a checkerboard at 36 um pitch (flow/bumps.tcl)
[power]
mode = "func"
sources.VDD = [["M9", 30.960, 22.320], ["M9", 30.960, 94.320], ["M9", 30.960, 166.320], ["M9", 74.160, 58.320], ["M9", 74.160, 130.320], ["M9", 74.160, 202.320], ["M9", 95.760, 22.320], ["M9", 95.760, 94.320], ["M9", 95.760, 166.320], ["M9", 138.960, 58.320], ["M9", 138.960, 130.320], ["M9", 138.960, 202.320], ["M9", 182.160, 22.320], ["M9", 182.160, 94.320], ["M9", 182.160, 166.320], ["M9", 203.760, 58.320], ["M9", 203.760, 130.320], ["M9", 203.760, 202.320], ["M9", 246.960, 22.320], ["M9", 246.960, 94.320], ["M9", 246.960, 166.320], ["M9", 290.160, 58.320], ["M9", 290.160, 130.320], ["M9", 290.160, 202.320], ["M9", 311.760, 22.320], ["M9", 311.760, 94.320], ["M9", 311.760, 166.320]]
sources.VSS = [["M9", 27.760, 58.320], ["M9", 27.760, 130.320], ["M9", 27.760, 202.320], ["M9", 70.960, 22.320], ["M9", 70.960, 94.320], ["M9", 70.960, 166.320], ["M9", 114.160, 58.320], ["M9", 114.160, 130.320], ["M9", 114.160, 202.320], ["M9", 135.760, 22.320], ["M9", 135.760, 94.320], ["M9", 135.760, 166.320], ["M9", 178.960, 58.320], ["M9", 178.960, 130.320], ["M9", 178.960, 202.320], ["M9", 222.160, 22.320], ["M9", 222.160, 94.320], ["M9", 222.160, 166.320], ["M9", 243.760, 58.320], ["M9", 243.760, 130.320], ["M9", 243.760, 202.320], ["M9", 286.960, 22.320], ["M9", 286.960, 94.320], ["M9", 286.960, 166.320], ["M9", 330.160, 58.320], ["M9", 330.160, 130.320], ["M9", 330.160, 202.320]]

# Inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["apb_pprot", "disp_data[35]", "rob_cmt_idx"]
reason = "the interface ignores PPROT and the spare dispatch bit; commits are taken in order, so the ROB index of a commit is not needed"
