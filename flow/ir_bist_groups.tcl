# Static IR drop of the functional case and of each BIST group, fed at the bump sites only

foreach lib $::env(POWER_LIB_FILES) { read_liberty $lib }
read_db $::env(LAYOUT_DB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set supply 0.7
set limit_pct 3.0
set block [ord::get_db_block]

# The BIST grouping is the RTL's NUM_GROUPS, and each macro's active power is the limits' estimate in mW, both
# given by the make file.
set group_count $::env(NUM_GROUPS)
if {![string is integer -strict $group_count] || $group_count < 1} {
  utl::error FLW 973 "NUM_GROUPS must be a positive integer, not '$group_count'"
}
set macro_power_mw [dict create]
foreach entry $::env(MACRO_POWER) {
  if {![regexp {^(\w+)=([0-9.]+)$} $entry -> master power]} {
    utl::error FLW 974 "Unreadable macro power entry '$entry'"
  }
  dict set macro_power_mw $master $power
}
foreach master {fakeram7_64x256 fakeregfile_32x46} {
  if {![dict exists $macro_power_mw $master]} {
    utl::error FLW 975 "No macro power for $master in '$::env(MACRO_POWER)'"
  }
}
puts "Macro power: [join [lmap {master power} $macro_power_mw {format "%s %s mW" $master $power}] {, }];\
  $group_count BIST groups"

# Feed points from the bump file, one source a bump on its M9 strap
set bumps [open $::env(BUMPS_FILE)]
set sources {}
while {[gets $bumps line] >= 0} {
  if {![regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net points]} continue
  set file [file join $::env(IR_DIR) $net.vsrc]
  set output [open $file w]
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $output "$x, $y, 1.6, [expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  close $output
  dict set sources $net $file
}
close $bumps
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    utl::error FLW 971 "No bump sites for $net in $::env(BUMPS_FILE)"
  }
}

# Macros by BIST group: bank b in group b mod NUM_GROUPS, the payload macros in group 0
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_64x256" && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    dict set macros $name [list [expr {$bank % $group_count}] [expr {1e-3 * [dict get $macro_power_mw $master]}]]
  } elseif {$master eq "fakeregfile_32x46"} {
    dict set macros $name [list 0 [expr {1e-3 * [dict get $macro_power_mw $master]}]]
  }
}
if {[dict size $macros] != 18} {
  utl::error FLW 972 "Expected 18 macros, found [dict size $macros]"
}

# Cells keep their functional power in every case, which is more than the BIST run draws because the functional
# logic is held in reset then. Only the macros change between cases.
report_power

set failures 0
puts [format "%-10s %8s %10s %10s %10s %8s" case macros "macro mW" rail "drop mV" "drop %"]
set groups [lsort -unique -integer [lmap {name entry} $macros {lindex $entry 0}]]
foreach case [concat all $groups] {
  set active 0
  set macro_power 0.0
  dict for {name entry} $macros {
    lassign $entry group power
    if {$case ne "all" && $group != $case} { set power 0.0 }
    if {$power > 0} { incr active }
    set macro_power [expr {$macro_power + $power}]
    set_pdnsim_inst_power -inst $name -power $power
  }
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage $supply
    set voltages [file join $::env(IR_DIR) ir_${case}_$net.csv]
    analyze_power_grid -net $net -vsrc [dict get $sources $net] -voltage_file $voltages

    # Worst drop from the pin voltages
    set input [open $voltages]
    gets $input
    set worst 0.0
    while {[gets $input line] >= 0} {
      set voltage [lindex [split $line ,] end]
      set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      if {$drop > $worst} { set worst $drop }
    }
    close $input
    set percent [expr {100.0 * $worst / $supply}]
    puts [format "%-10s %8d %10.1f %10s %10.2f %8.2f" [expr {$case eq "all" ? "func" : "group$case"}] $active \
      [expr {1000 * $macro_power}] $net [expr {1000 * $worst}] $percent]
    if {$percent >= $limit_pct} { incr failures }
  }
}

if {$failures} {
  puts "IR FAIL: $failures cases at or above $limit_pct% of $supply V"
  exit 1
}
puts "IR PASS: every case under $limit_pct% of $supply V"
