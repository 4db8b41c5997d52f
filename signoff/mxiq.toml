# Sign-off configuration of the flat block mxiq
include = "signoff/mxiq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/mxiq/1_2_yosys.v"
def = "build/flow/results/mxiq/6_final.def"
gds = "build/flow/results/mxiq/6_final.gds"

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
