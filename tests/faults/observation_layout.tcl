# deliberate test bug: layout for make check-observation-fault, never for the flow.
# One collar observation flop is given a functional load. The flop that takes it on its scan input has its D pin
# moved onto the observation flop's output, so the observation check must fail on that pin.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]

set observers {}
foreach inst [$block getInsts] {
  if {[string first obs_q [$inst getName]] >= 0} { lappend observers [$inst getName] }
}
if {[llength $observers] == 0} {
  puts "observation layout: no observation flops"
  exit 1
}
set observer [$block findInst [lindex [lsort $observers] 0]]
set output [[$observer findITerm QN] getNet]

# Scan flop behind the observation flop, through buffers
set reader ""
set net $output
while {$reader eq "" && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set reader $inst
      break
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
  }
  set net $next
}
if {$reader eq ""} {
  puts "observation layout: [$observer getName] reaches no scan input"
  exit 1
}

set data [$reader findITerm D]
$data disconnect
$data connect $output
write_def $::env(BAD_DEF)
puts "observation layout: [$reader getName]/D now reads [$observer getName]"
