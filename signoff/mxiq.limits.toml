# Wolin-MXIQ, flat block mxiq: the specification's limits.

kind = "block"
kit = "asap7"

# Twice the specification's estimate of about 50,000 standard cells.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated power of an active macro, from the specification.
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_32x46 = 0.8

# Core clock, 900 MHz, and the APB clock, 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Scan shift, 100 MHz on the core clock port.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Dispatch, commit and completion.
[[timing.port]]
name = ["disp_*", "rob_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Branch resolution, from across the core.
[[timing.port]]
name = ["br_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# Matrix unit, abutted.
[[timing.port]]
name = ["mu_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# Core memory pipeline.
[[timing.port]]
name = ["ld_*", "st_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port, every mode.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# One 512-bit row per cycle on each of the five data ports, sustained.
[[goal]]
figure = "bench_row_rate_pct"
min = 100

# Dispatch to first operand row with the queue empty.
[[goal]]
figure = "bench_dispatch_to_operand_cycles"
max = 9

# BIST run on every macro.
[[goal]]
figure = "bench_bist_cycles"
max = 4999

# Outline fixed at RTL freeze: a 1.6:1 core at 48% utilization of cells and macros, 356.400 x 224.640 um,
# inside a 2.16 um margin, so a die of 360.720 x 228.960 um.
[[goal]]
figure = "die_area_um2"
min = 82500
max = 82600
