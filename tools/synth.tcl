# Synthesis of mxiq with gatesyn, driven by the variables of tools.mk

set threads $::env(SYNTH_THREADS)
set_thread_count $threads

# Libraries
# The base thresholds only (SYNTH_LIBS, from the project's list of thresholds): SLVT goes only onto cells of failing
# setup paths, by the layout's repair, and the specification caps it at 28% of cells.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(SYNTH_CLOCK_GATE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers stay as written
# Constant, equal or complementary registers would otherwise be joined or inverted, which the sign-off RTL
# check and equivalence can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)
if {$::env(SYNTH_KEEP_UNITS) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_UNITS)
}

# Each collar keeps its own mux and trees. Flat, the tool merged the address and enable muxes of the two macros of
# a bank, which sit in opposite halves of the die, so no placement could keep them beside both.
set_keep_hierarchy mxiq_sram_collar mxiq_regfile_collar
link_design $::env(SYNTH_TOP)

# The collar observation flops have no reader but scan, which is stitched only in layout.
set_dont_touch [get_cells -hierarchical *obs_q*]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates in place of the hold muxes of enabled registers
# The tool ties the test enable of the gates that it infers low; the layout moves it onto scan_en.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

synthesize -effort medium

# Reports
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
report_cell_usage > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -format end > $reports/endpoints.rpt
report_checks -path_count 5 > $reports/paths.rpt
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt

write_netlist -flat $::env(SYNTH_NETLIST)
