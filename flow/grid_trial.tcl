# Trial of a power grid on a saved placed or globally routed stage: the grid is torn up and built again from
# GRID_TCL, the functional drop of every cell and macro is read at the bump sites as make ir-groups reads it, and
# global routing prices the grid in tracks (overflow). Nothing is written back to the stage.

foreach lib $::env(POWER_LIB_FILES) { read_liberty $lib }
read_db $::env(LAYOUT_DB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The grid of the stage is replaced by the trial's.
pdngen -ripup
pdngen -reset
source $::env(GRID_TCL)
pdngen
puts "Grid: $::env(GRID_TCL)"

# Drop of the functional case: every macro at the limits' power, cells at their functional power
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement
set supply 0.7
set block [ord::get_db_block]
foreach entry $::env(MACRO_POWER) {
  regexp {^(\w+)=([0-9.]+)$} $entry -> master power
  dict set macro_power_mw $master $power
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $macro_power_mw $master]}]
  }
}
set bumps [open $::env(BUMPS_FILE)]
while {[gets $bumps line] >= 0} {
  if {![regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net points]} continue
  set file [file join $::env(TRIAL_DIR) $net.vsrc]
  set output [open $file w]
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $output "$x, $y, 1.6, [expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  close $output
  dict set sources $net $file
}
close $bumps
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage $supply
  set voltages [file join $::env(TRIAL_DIR) ir_$net.csv]
  analyze_power_grid -net $net -vsrc [dict get $sources $net] -voltage_file $voltages
  set input [open $voltages]
  gets $input
  set worst 0.0
  set where ""
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 3],[lindex $fields 4]"
    }
  }
  close $input
  puts [format "trial drop %s %.2f mV %.2f%% at %s" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $where]
}

# Price in tracks
if {$::env(TRIAL_ROUTE)} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  set_routing_layers -signal M2-M7
  global_route -allow_congestion -verbose
}
