# Constraints for synthesis and layout: functional clocks, with the scan enable and the collar select free
set clk_period 937.5
set pclk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Test mode off. Leaving the scan enable and collar select free lets the flow time and repair the
# functional, BIST and shift paths together at the functional period.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] asynchronous.sdc]
source [file join [file dirname [info script]] observation.sdc]

# Scan enable
# It is constant in the functional modes and shifts at 100 MHz, so one functional period for its buffer tree keeps
# the tree compact without costing repair on the clock gates, whose clock comes earlier than the registers'.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# In shift the APB flops run on clk, and the shift constraints time their scan enable. Here they are on pclk, and
# scan_en is constant in every mode that runs pclk, so that crossing is left untimed.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]

