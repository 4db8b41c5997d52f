# Before the clock tree: clock wire estimate, and the macros taken off the clock

# Clock nets are routed on M5 and above, well under the platform's average clock wire resistance.
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would give the macros a tree of their own and balance it apart from the registers. They are
# taken off the clock here and joined to the register tree beside their collars once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne $clock_net} continue
    lappend ::macro_clock_pins [list $pin [$clock_net getName]]
    $pin disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off the clock"

# Spare flops
# They are taken off the clock too, so that the tree is built for the logic alone, and each is joined to the leaf
# nearest to it once the tree is built.
set ::spare_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne $clock_net} continue
  lappend ::spare_clock_pins $pin
  $pin disconnect
}
puts "Clock tree: [llength $::spare_clock_pins] spare flop clock pins taken off the clock"
