# Gate on a placed stage: constraints of one mode complete, macros legal, supplies connected

read_db $::env(LAYOUT_DB)
foreach lib $::env(CHECK_LIB_FILES) { read_liberty $lib }
set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

# Constraints
# A constraint that matches nothing shows as a warning while the file is read, which the caller counts.
read_sdc $::env(MODE_SDC)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# Macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$y % round(0.048 * $dbu)} {
    fail "macro $name at $x $y is off the M4 track grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  fail "no macros found"
}

# Supplies
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unpowered
      if {$unpowered <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

puts "CHECK: $failures failures"
if {$failures} { exit 1 }
