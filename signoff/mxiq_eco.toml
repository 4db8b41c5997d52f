# Sign-off of release 1.1: the change of the APB register block made as a metal-only ECO on the routed layout of
# release 1.0, held to the same limits and to that layout
include = "signoff/mxiq_common.toml"
design = "$build/patched/design.json"
patience = 3

# The ECO build (make eco), which holds the patched copy, its synthesized netlist and the changed layout. Name it
# by a path relative to the checkout: the planted faults below edit the copy through it.
[vars]
build = "build/flow-eco"

[files]
synth = "$build/synth/mxiq.v"
def = "$build/results/asap7/mxiq/base/6_final.def"
gds = "$build/results/asap7/mxiq/base/6_final.gds"

# The layout of release 1.0 is the start. The change rewires spare gates, so wires and vias change up to M7,
# where signals run, and nothing else: the upper power straps' layers are held with the cells and the ports.
[frozen]
start = "$build/start.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "logic is left out of the list because the function changes: spare gates join the next state of three APB registers, so the netlist differs from release 1.0 by more than sizes and buffers"

# The change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Planted faults, each reverting one changed term of the patched copy, which the testbench must catch. Sign-off
# draws its mutants over the whole RTL, so few of them land in the changed logic.
[[fault]]
name = "eco_id_status_write_ignored"
build = '''sed -i "s/ || word > WORD_STATUS || read_only_write;/ || word > WORD_STATUS;/" $build/patched/rtl/mxiq_apb.sv && ! grep -q "|| read_only_write;" $build/patched/rtl/mxiq_apb.sv'''
fails = "bench"

[[fault]]
name = "eco_fail_cycles_write_ignored"
build = '''sed -i "s/error_q <= write_q \&\& sel_q != SEL_CTRL;/error_q <= 1'b0;/" $build/patched/rtl/mxiq_apb.sv && ! grep -q "sel_q != SEL_CTRL" $build/patched/rtl/mxiq_apb.sv'''
fails = "bench"

[[fault]]
name = "eco_revision_0x01"
build = '''sed -i "s/BANK_COUNT, 8'h02}/BANK_COUNT, 8'h01}/" $build/patched/rtl/mxiq_apb.sv && grep -q "BANK_COUNT, 8'h01}" $build/patched/rtl/mxiq_apb.sv'''
fails = "bench"
