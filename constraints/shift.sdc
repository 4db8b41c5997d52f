# Scan mode, shift and capture
set clk_period 10000
set pclk_period 0
source [file join [file dirname [info script]] clocks.sdc]

# Test mode on, which bypasses the reset synchronizers and moves the APB flops onto clk.
# The scan enable stays free, so that shift and capture paths, including those between the core tree and the
# APB tree behind the test clock mux, are both timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]

# Scan enable
set_input_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Resets
# The synchronizers are bypassed in test mode, so the tester drives both resets as synchronous inputs.
set_input_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports {rst_n presetn}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n presetn}]

# In test mode the synchronizers' outputs are bypassed, so their own flops feed nothing that is used, and the
# removal checks of their clears, from the tester's reset or from the core synchronizer, tell nothing.
set_false_path -hold -to [get_pins {u_rst_core.*/RESETN u_rst_apb.*/RESETN u_apb.u_core_rst_sync.*/RESETN}]
