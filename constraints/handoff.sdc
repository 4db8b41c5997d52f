# Functional constraints for the block's timing models

set clk_period 937.5
set pclk_period 10000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_propagated_clock [all_clocks]

# Every crossing between the two clocks is synchronized inside the block, so no port arc may relate one clock's
# port to the other clock's registers.
set_clock_groups -asynchronous -group clk -group pclk

# Test logic off, collars passing the functional path
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set collar_select [get_pins -of_objects [get_cells -hierarchical {*u_bank.active_q* *u_payload_*.active_q*}] \
  -filter "direction == output"]
set_case_analysis 1 $collar_select

# Inputs get no driving cell and outputs no load, and there is no uncertainty or derate. The model writer would
# count a driving cell into every arc, and the integrating level applies its own drivers, margins and derates.
