# Core reset synchronizer next to the rst_n pin

# The synchronizer's clear arc gates every clk output valid and ready within one period of rst_n falling, so its
# flops and the gates that read them or rst_n are kept in a small fence beside the pin. Left free, the placer
# pulls them to the east edge, next to test_mode, which is constant in every mode that times this path.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set size [expr {round(12.96 * $dbu)}]
set rows [expr {round(0.27 * $dbu)}]

set port [$block findBTerm rst_n]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set y_middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set y1 [expr {($y_middle - $size / 2) / $rows * $rows}]
set x1 [$core xMin]

set region [odb::dbRegion_create $block reset_sync]
odb::dbBox_create $region $x1 $y1 [expr {$x1 + $size}] [expr {$y1 + $size}]
set group [odb::dbGroup_create $region reset_sync]

set members {}
foreach inst [$block getInsts] {
  if {[string match u_rst_core.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    dict set members [$inst getName] $inst
  }
}
if {[dict size $members] != 2} {
  utl::error FLW 931 "Expected the two flops of the core reset synchronizer, found [dict size $members]"
}
set nets [list [$port getNet]]
dict for {name flop} $members {
  lappend nets [[$flop findITerm QN] getNet]
}
foreach net $nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set members [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
dict for {name inst} $members {
  $group addInst $inst
}
puts "Reset fence: [dict size $members] cells beside rst_n"
