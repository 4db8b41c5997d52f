# Scan flops in place of plain flops, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable reaches every scan flop straight from its port; repair builds its buffer tree after placement.
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQNxN has the scan twin SDFHxN of the same drive and Vt, with the same QN output. The twin has
# two more pins, which the database won't swap in place, so the flop is rebuilt under its own name.
# The reset synchronizer flops have an asynchronous set, for which the kit has no scan flop, so they stay.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[123]_ASAP7_75t_[LR])$} $name {SDFH\1} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "No scan twin $twin_name for [$inst getName]"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gate test enables
# Synthesis ties the test enable of the gates that it infers low. Each goes onto scan_en, so that the
# gated registers are clocked in shift, and the tie cells left without loads are removed.
set ties {}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 912 "Clock gate [$inst getName] has its test enable on [$net getName], not on a tie"
    }
    dict set ties [$net getName] $net
    $enable disconnect
  }
  $enable connect $scan_enable
  incr moved
}
dict for {name net} $ties {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
puts "Scan swap: $moved clock gates now have their test enable on scan_en"

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    incr left
  }
}
puts "Scan swap: $swapped flops now scan flops, $left sequential cells left without scan"

# The observation flops were rebuilt above, which took their timing exception with them, and the constraints that
# the later steps read are written from this session.
source [file join [file dirname $::env(FLOW_SDC)] observation.sdc]
