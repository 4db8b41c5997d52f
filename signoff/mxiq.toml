# Sign-off configuration of the flat block mxiq
include = "signoff/mxiq_common.toml"
design = "design.json"
patience = 3

# The flow's build folder; another can be named with -D build=PATH
[vars]
build = "build/flow"

[files]
synth = "$build/synth/mxiq.v"
def = "$build/results/asap7/mxiq/base/6_final.def"
gds = "$build/results/asap7/mxiq/base/6_final.gds"

# Area of the layout. Utilization counts cells, macros and taps over the core: at most 49.1%, at which releases
# 1.0 and 1.1 routed and signed off in this outline. SLVT swaps cost no area, and hold at FF grows with faster
# cells, so the speed grade may use up to it.
[[goal]]
figure = "utilisation_pct"
max = 49.1

# Planted faults in the APB register block's answer to writes to read-only registers, each reverting one term,
# which the testbench must catch. Sign-off draws its mutants over the whole RTL, so few of them land there.
[[fault]]
name = "apb_id_status_write_ignored"
build = '''sed -i "s/ || word > WORD_STATUS || read_only_write;/ || word > WORD_STATUS;/" rtl/mxiq_apb.sv && ! grep -q "|| read_only_write;" rtl/mxiq_apb.sv'''
fails = "bench"

[[fault]]
name = "apb_fail_cycles_write_ignored"
build = '''sed -i "s/error_q <= write_q \&\& sel_q != SEL_CTRL;/error_q <= 1'b0;/" rtl/mxiq_apb.sv && ! grep -q "sel_q != SEL_CTRL" rtl/mxiq_apb.sv'''
fails = "bench"

[[fault]]
name = "apb_revision_0x01"
build = '''sed -i "s/BANK_COUNT, 8'h02}/BANK_COUNT, 8'h01}/" rtl/mxiq_apb.sv && grep -q "BANK_COUNT, 8'h01}" rtl/mxiq_apb.sv'''
fails = "bench"

# Runs of the testbench beyond the twelve of the design description: core resets around a BIST start write and
# around APB accesses, the tile reserve after many squashes, and reads of every bank on each read port. make
# bench-banks repeats them at 9 and 10 banks.
[[extra_bench]]
top = "mxiq_tb"
files = ["tb/mxiq_tb_pkg.sv", "tb/mxiq_tb.sv"]
plusargs = ["+test=start_reset +seed=21", "+test=start_reset +seed=25 +period_ns=1.111", "+test=access_reset +seed=22", "+test=reserve +seed=23", "+test=bank_reads +seed=24"]
timescale = "1ns/1ps"
