# Functional mode
set clk_period 937.5
set pclk_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Test logic off: functional clocks, no shift, collars passing the functional path
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The collar muxes read only the copy of the collar select registered beside each macro row, so the case is
# set on those registers. The kit flops drive QN, so 1 there means collar select 0.
set collar_select [get_pins -of_objects [get_cells -hierarchical {*u_bank.active_q* *u_payload_*.active_q*}] \
  -filter "direction == output"]
set_case_analysis 1 $collar_select

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] asynchronous.sdc]
source [file join [file dirname [info script]] observation.sdc]
