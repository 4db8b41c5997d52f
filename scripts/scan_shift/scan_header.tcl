# Chain table and flop probes for the scan shift testbench, read from the scan description
# tclsh scan_header.tcl DESCRIPTION HEADER

lassign $argv description_file header_file

proc reject {line_number message} {
  puts "SCAN FAIL: scan description line $line_number: $message"
  exit 1
}

# Fields of each keyword
set field_counts {
  block 1 test_mode 2 scan_enable 2 shift_clock 2 shift_cycles 1 clock_mux 3 reset 3 unchained 1 chains 1
  chain 5 flop 2
}
set once {block test_mode scan_enable shift_clock shift_cycles chains}

set settings {}
set resets {}
set chains {}
set line_number 0
set input [open $description_file]
while {[gets $input line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  set keyword [lindex $fields 0]
  set values [lrange $fields 1 end]
  if {![dict exists $field_counts $keyword]} { reject $line_number "unknown keyword '$keyword'" }
  if {[llength $values] != [dict get $field_counts $keyword]} {
    reject $line_number "$keyword takes [dict get $field_counts $keyword] fields, not [llength $values]"
  }
  if {$keyword in $once} {
    if {[dict exists $settings $keyword]} { reject $line_number "second $keyword line" }
    dict set settings $keyword $values
  }
  switch $keyword {
    reset {
      lassign $values port active
      if {$active ni {0 1}} { reject $line_number "active level '$active'" }
      lappend resets [list $port $active]
    }
    chain {
      lassign $values number scan_in scan_out length inverting
      if {$number != [llength $chains]} { reject $line_number "chain $number out of order" }
      if {![regexp {^scan_in\[(\d+)\]$} $scan_in -> in_bit]} { reject $line_number "scan input '$scan_in'" }
      if {![regexp {^scan_out\[(\d+)\]$} $scan_out -> out_bit]} { reject $line_number "scan output '$scan_out'" }
      if {![string is integer -strict $length] || $length < 1} { reject $line_number "length '$length'" }
      if {$inverting ni {0 1}} { reject $line_number "inversion '$inverting'" }
      if {[llength $chains] > 0 && [llength [lindex $chains end 4]] != [lindex $chains end 3]} {
        reject $line_number "chain [expr {$number - 1}] lists [llength [lindex $chains end 4]] flops"
      }
      lappend chains [list $in_bit $out_bit $inverting $length {}]
    }
    flop {
      lassign $values name polarity
      if {[llength $chains] == 0} { reject $line_number "flop before the first chain" }
      if {$polarity ni {0 1}} { reject $line_number "polarity '$polarity'" }
      set chain [lindex $chains end]
      if {[llength [lindex $chain 4]] == [lindex $chain 3]} { reject $line_number "more flops than the chain's length" }
      lset chains end 4 end+1 [list $name $polarity]
    }
  }
}
close $input

# Whole-file checks
foreach keyword $once {
  if {![dict exists $settings $keyword]} { reject $line_number "no $keyword line" }
}
if {[llength $chains] == 0 || [llength [lindex $chains end 4]] != [lindex $chains end 3]} {
  reject $line_number "the last chain is cut short"
}
if {[llength $chains] != [dict get $settings chains]} {
  reject $line_number "[llength $chains] chains, against [dict get $settings chains] announced"
}
foreach column {0 1} {
  set bits [lmap chain $chains { lindex $chain $column }]
  if {[llength [lsort -unique $bits]] != [llength $bits]} { reject $line_number "a scan port serves two chains" }
}
set longest [tcl::mathfunc::max {*}[lmap chain $chains { lindex $chain 3 }]]
if {$longest != [dict get $settings shift_cycles]} {
  reject $line_number "shift_cycles [dict get $settings shift_cycles] against a longest chain of $longest"
}

# Header
proc values {list} {
  return "'{[join $list {, }]}"
}
proc quoted {list} {
  values [lmap item $list { string cat \" $item \" }]
}

lassign [dict get $settings test_mode] test_mode_port test_mode_level
lassign [dict get $settings scan_enable] scan_enable_port scan_enable_level
lassign [dict get $settings shift_clock] shift_clock_port shift_period

set output [open $header_file w]
puts $output "// Written by scripts/scan_shift/scan_header.tcl from [file tail $description_file]"
puts $output "localparam int CHAINS = [llength $chains];"
puts $output "localparam int LONGEST = $longest;"
puts $output "localparam string SHIFT_CLOCK = \"$shift_clock_port\";"
puts $output "localparam real SHIFT_PERIOD = $shift_period;"
puts $output "localparam string TEST_MODE_PORT = \"$test_mode_port\";"
puts $output "localparam bit TEST_MODE_LEVEL = 1'b$test_mode_level;"
puts $output "localparam string SCAN_ENABLE_PORT = \"$scan_enable_port\";"
puts $output "localparam bit SCAN_ENABLE_LEVEL = 1'b$scan_enable_level;"
puts $output "localparam int RESETS = [llength $resets];"
puts $output "localparam string RESET_PORT \[RESETS\] = [quoted [lmap reset $resets { lindex $reset 0 }]];"
set active [lmap reset $resets { string cat 1'b [lindex $reset 1] }]
puts $output "localparam bit RESET_ACTIVE \[RESETS\] = [values $active];"
puts $output "localparam int CHAIN_SCAN_IN \[CHAINS\] = [values [lmap chain $chains { lindex $chain 0 }]];"
puts $output "localparam int CHAIN_SCAN_OUT \[CHAINS\] = [values [lmap chain $chains { lindex $chain 1 }]];"
set inverting [lmap chain $chains { string cat 1'b [lindex $chain 2] }]
puts $output "localparam bit CHAIN_INVERTING \[CHAINS\] = [values $inverting];"
puts $output "localparam int CHAIN_LENGTH \[CHAINS\] = [values [lmap chain $chains { lindex $chain 3 }]];"

# The scan input bit that each flop holds: its stored value is the inverse of QN, taken back through the
# inversions before it.
puts $output "wire \[LONGEST-1:0\] flop_bit \[CHAINS\];"
set number 0
foreach chain $chains {
  set position 0
  foreach flop [lindex $chain 4] {
    lassign $flop name polarity
    puts $output "assign flop_bit\[$number\]\[$position\] = ~dut.\\$name .QN ^ 1'b$polarity;"
    incr position
  }
  incr number
}
close $output
