# Collar observation flops reach nothing but scan inputs and scan outputs

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set failures 0

proc is_buffer {inst} {
  regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]
}

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} { puts "OBSERVATION FAIL: $message" }
}

# Loads of a net, followed through buffers and inverters
# Each load is a list of its kind (scan_in, scan_out or other) and its name, with the flop for a scan input.
# Setup repair may put a pair of inverters on a scan link in place of a buffer (run r25, behind
# u_trf.g_bank[1].u_bank.u_lo.obs_q[7]); either passes the flop's value on to nothing but what it drives.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name "[$inst getName]/$pin"
    if {[is_buffer $inst] || [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        lappend found [list other "$name, a buffer or inverter with an open output"]
      } else {
        lappend found {*}[loads [$output getNet]]
      }
    } elseif {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      lappend found [list scan_in $name $inst]
    } else {
      lappend found [list other $name]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list scan_out [$bterm getName]]
    } else {
      lappend found [list other "port [$bterm getName]"]
    }
  }
  return $found
}

# Port behind a net, back through buffers and inverters, with the count of inversions
proc source_port {net} {
  set inversions 0
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [list [[lindex $bterms 0] getName] $inversions] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
      incr inversions
    } elseif {![is_buffer $inst]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return {} }
  }
}

# Scan enable held low in the modes that time the capture as false
# The exception is only safe where the case analysis pins scan_en to 0, so a mode without it fails here.
foreach sdc $::env(MODE_SDCS) {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*set_case_analysis\s+0\s+\[get_ports\s+\{?scan_en\}?\]} $text]} {
    fail "[file tail $sdc] does not hold scan_en at 0"
  }
}

# Loads of every observation flop
set flops 0
set counts [dict create scan_in 0 scan_out 0]
set readers {}
foreach inst [$block getInsts] {
  if {[string first obs_q [$inst getName]] < 0} continue
  incr flops
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
    continue
  }

  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend found {*}[loads [$iterm getNet]]
  }
  if {[llength $found] == 0} {
    fail "[$inst getName] drives nothing, so it is on no chain"
  }
  foreach load $found {
    lassign $load kind name reader
    if {$kind eq "other"} {
      fail "[$inst getName] drives $name"
      continue
    }
    dict incr counts $kind
    if {$kind eq "scan_in"} { lappend readers $reader }
  }
}

# The scan inputs are only taken while scan_en is high
# The scan enable tree has inverters in it, so each reader's SE must come from scan_en through an even number.
foreach reader $readers {
  set enable [[$reader findITerm SE] getNet]
  set source [expr {$enable eq "NULL" ? {} : [source_port $enable]}]
  if {[llength $source] == 0} {
    fail "[$reader getName] takes an observation flop on SI, but its SE comes from logic"
  } elseif {[lindex $source 0] ne "scan_en" || [lindex $source 1] % 2} {
    fail "[$reader getName] takes an observation flop on SI, but its SE is [lindex $source 0] with [lindex $source 1] inversions"
  }
}

set expected [expr {[info exists ::env(OBSERVATION_FLOPS)] ? $::env(OBSERVATION_FLOPS) : 0}]
puts [format "Observation flops: %d, loads: %d scan inputs of scan flops on scan_en, %d scan outputs" \
  $flops [dict get $counts scan_in] [dict get $counts scan_out]]
if {$flops == 0 || ($expected > 0 && $flops != $expected)} {
  fail "$flops observation flops in the layout, $expected expected"
}
if {$failures > 0} {
  puts "OBSERVATION FAIL: $failures [expr {$failures == 1 ? "fault" : "faults"}] in the observation structure"
  exit 1
}
puts "OBSERVATION PASS: every observation flop reaches only scan inputs and scan outputs"
