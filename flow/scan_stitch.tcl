# Scan chains stitched by location, after global placement

source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Clock source of a flop, through any clock gates; the APB flops hang below the test clock mux
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set cell [$driver getInst]
    if {![string match ICG* [[$cell getMaster] getName]]} { return [$cell getName] }
    set net [[$cell findITerm CLK] getNet]
  }
  return ""
}

# Scan flops with their positions
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set apb [string match *u_clk_mux* [clock_source $inst]]
  lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $apb]
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 921 "Only $total scan flops for $chain_count chains"
}

# Chains by stripes
# The flops are cut into 16 horizontal stripes of equal count, chain 0 at the bottom, to match the order of
# the scan pins on the east edge. Each chain runs west along the lower half of its stripe and back east along
# the upper half, so it starts and ends near the east edge.
set flops [lsort -real -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set outward [lsort -real -decreasing -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
  set inward [lsort -real -increasing -index 1 [lrange $stripe $middle end]]
  set order [concat $outward $inward]

  # The APB flops go first. In shift their clock comes through the test clock mux, later than the core's, so
  # a core flop must never feed one: that would be a hold race that no functional constraint repairs.
  set order [concat [lsearch -all -inline -index 3 $order 1] [lsearch -all -inline -index 3 $order 0]]

  # A chain must not end on the first stage of a synchronizer.
  set end [lindex $order end]
  if {[string match *meta_q* [[lindex $end 0] getName]]} {
    set order [concat [lrange $order 0 end-2] [list $end] [list [lindex $order end-1]]]
  }
  lappend chains [lmap flop $order { lindex $flop 0 }]
}

# Remove the cells that drove a net which nothing reads any more, back to the first net that has other readers
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set cell [$driver getInst]
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  foreach input $inputs { remove_dead_drivers $input }
}

# Net on a flop's QN, made if the flop had no reader
proc output_net {inst name} {
  upvar block block
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $output connect $net
  }
  return $net
}

# Stitch
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set insts [lindex $chains $chain]
  [[lindex $insts 0] findITerm SI] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 1} {$index < [llength $insts]} {incr index} {
    set net [output_net [lindex $insts [expr {$index - 1}]] "scan_chain${chain}_$index"]
    [[lindex $insts $index] findITerm SI] connect $net
  }

  # The scan output is tied low in the netlist. The port leaves its tie, and its port buffer, and is driven
  # from the last flop through a buffer of its own.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  remove_dead_drivers $old_net
  set port_net [odb::dbNet_create $block "scan_out_port$chain"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
  [$buffer findITerm A] connect [output_net [lindex $insts end] "scan_chain${chain}_end"]
  [$buffer findITerm Y] connect $port_net
  lassign [[lindex $insts end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $insts]
}

global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "Scan stitch: $total flops in $chain_count chains of $shortest to $longest"
