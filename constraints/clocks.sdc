# Clocks, derates and port electrical settings, shared by every mode

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
# In shift the test clock mux puts the APB flops on clk, so pclk is left undefined there.
if {$pclk_period > 0} {
  create_clock -name pclk -period $pclk_period [get_ports pclk]
}

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate of the cells.
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
