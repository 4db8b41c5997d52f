# Wolin-MXIQ, flat block mxiq: the specification's limits at the 1066 MHz speed grade.

kind = "block"
kit = "asap7"

# Twice the specification's estimate of about 50,000 standard cells.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated power of an active macro: the specification's 3.0 and 0.8 mW at 900 MHz, scaled with the clock
# to 1066.7 MHz.
[power]
macro_mw.fakeram7_64x256 = 3.56
macro_mw.fakeregfile_32x46 = 0.95

# Core clock, 1066.7 MHz, locked 1:1 to the command clock of LPDDR5X-8533, and the APB clock, 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.9375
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

# Port budgets keep their share of the period at 900 MHz (445, 610, 390 and 555 ps of 1.111 ns), rounded up
# to 5 ps.

# Dispatch, commit and completion.
[[timing.port]]
name = ["disp_*", "rob_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Branch resolution, from across the core.
[[timing.port]]
name = ["br_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# Matrix unit, abutted.
[[timing.port]]
name = ["mu_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Core memory pipeline.
[[timing.port]]
name = ["ld_*", "st_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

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
