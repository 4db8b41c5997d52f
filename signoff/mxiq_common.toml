# Sign-off settings shared by the block and its metal-only ECO: the specification's limits, modes, macros,
# crossings, power and port budgets. Each configuration that includes this names its own design and files.
include = "signoff/mxiq.limits.toml"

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
sources.VDD = [["M9", 36.160, 24.480], ["M9", 36.160, 96.480], ["M9", 36.160, 168.480], ["M9", 72.160, 60.480], ["M9", 72.160, 132.480], ["M9", 72.160, 204.480], ["M9", 108.160, 24.480], ["M9", 108.160, 96.480], ["M9", 108.160, 168.480], ["M9", 144.160, 60.480], ["M9", 144.160, 132.480], ["M9", 144.160, 204.480], ["M9", 180.160, 24.480], ["M9", 180.160, 96.480], ["M9", 180.160, 168.480], ["M9", 216.160, 60.480], ["M9", 216.160, 132.480], ["M9", 216.160, 204.480], ["M9", 252.160, 24.480], ["M9", 252.160, 96.480], ["M9", 252.160, 168.480], ["M9", 288.160, 60.480], ["M9", 288.160, 132.480], ["M9", 288.160, 204.480], ["M9", 324.160, 24.480], ["M9", 324.160, 96.480], ["M9", 324.160, 168.480]]
sources.VSS = [["M9", 39.160, 60.480], ["M9", 39.160, 132.480], ["M9", 39.160, 204.480], ["M9", 75.160, 24.480], ["M9", 75.160, 96.480], ["M9", 75.160, 168.480], ["M9", 111.160, 60.480], ["M9", 111.160, 132.480], ["M9", 111.160, 204.480], ["M9", 147.160, 24.480], ["M9", 147.160, 96.480], ["M9", 147.160, 168.480], ["M9", 183.160, 60.480], ["M9", 183.160, 132.480], ["M9", 183.160, 204.480], ["M9", 219.160, 24.480], ["M9", 219.160, 96.480], ["M9", 219.160, 168.480], ["M9", 255.160, 60.480], ["M9", 255.160, 132.480], ["M9", 255.160, 204.480], ["M9", 291.160, 24.480], ["M9", 291.160, 96.480], ["M9", 291.160, 168.480], ["M9", 327.160, 60.480], ["M9", 327.160, 132.480], ["M9", 327.160, 204.480]]

# Inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["apb_pprot", "disp_data[35]", "rob_cmt_idx"]
reason = "the interface ignores PPROT and the spare dispatch bit; commits are taken in order, so the ROB index of a commit is not needed"

# Clock-domain crossings of the functional modes
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "u_bist.busy_q", "u_bist.done_q", "u_bist.pass_q", "u_core_regs.ack_q"]
modes = ["func", "bist"]
reason = "the APB request and acknowledge and the BIST status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.start_q", "u_apb.write_q", "u_apb.sel_q"]
modes = ["func", "bist"]
reason = "held by the APB side from the request until the acknowledge; the core side takes them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_data_q"]
modes = ["func", "bist"]
reason = "read data held by the core side from the acknowledge until the request falls; the APB side takes it only after its acknowledge synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.stage1_n", "u_rst_apb.stage2_n"]
modes = ["func", "bist"]
reason = "APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.u_core_rst_sync.stage1_n", "u_apb.u_core_rst_sync.stage2_n", "u_rst_core.stage1_n", "u_rst_core.stage2_n"]
modes = ["func", "bist"]
reason = "core reset synchronizer, and its copy on the APB clock that tells the APB side of a core reset"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage2_n"]
to = ["u_apb.u_core_rst_sync.stage1_n", "u_apb.u_core_rst_sync.stage2_n"]
modes = ["func", "bist"]
reason = "the synchronized core reset sets the APB side's core reset flag, a reset synchronizer on pclk"

[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
modes = ["func", "bist"]
reason = "assertion reaches the synchronous resets and the output gates through each synchronizer's asynchronous clear, and on pclk only the clear of the request to the core side and the first flop of the core reset flag's synchronizer; a reset is held for at least two cycles, so every register settles to its reset value before the synchronous release"

# Port budgets that the specification leaves to the project: the scan data ports in every mode, and the
# functional ports in the shift mode, which keep their functional budgets against the 10 ns shift clock. The
# constraints give the scan data ports half the period, 468.75 ps at 0.9375 ns; their budget in the functional
# modes is that, rounded down to 5 ps.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "rst_n", "presetn"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["disp_*", "rob_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["br_*"]
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["mu_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["ld_*", "st_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
