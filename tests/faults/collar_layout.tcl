# deliberate test bug: layouts for make check-collar-fault, never for the flow.
# Every collar cell of one macro is put onto its nearest macro pin (a layout the collar check must pass), and a
# second copy has one of them moved 20 um along both axes, away from every pin (a layout it must fail).

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro $::env(COLLAR_MACROS)

# Collar cells of the macro with their nearest pins, as the check listed them
set moved {}
set cells [open $::env(COLLAR_CELLS)]
while {[gets $cells line] >= 0} {
  lassign [split $line " "] macro_name cell kind distance pin_x pin_y
  if {$macro_name ne $macro} continue
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    puts "collar layout: no cell $cell"
    exit 1
  }
  $inst setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  lappend moved $inst
}
close $cells
if {[llength $moved] == 0} {
  puts "collar layout: no collar cells listed for $macro"
  exit 1
}
write_def $::env(GOOD_DEF)

set victim [lindex $moved 0]
lassign [$victim getLocation] x y
$victim setLocation [expr {$x + 20 * $dbu}] [expr {$y + 20 * $dbu}]
write_def $::env(BAD_DEF)
puts "collar layout: [llength $moved] cells of $macro on its pins, [$victim getName] then moved 20 um along both axes"
