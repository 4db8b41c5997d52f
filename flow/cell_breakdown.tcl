# Cells added in layout, by the step that added them, and the hold buffers by the endpoints that they pad

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $::env(LAYOUT_DB)]]
set cells_dir $::env(CELLS_DIR)

# Cell list of this stage
set list [open $cells_dir/$stage.cells w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $list [list [$inst getName] [$master getName] [$master getType] $area]
}
close $list
puts "Cell list: [llength [$block getInsts]] instances at $stage"

# Breakdown, on the last stage only
if {![info exists ::env(EARLIER_STAGES)]} { exit }

set report [open $cells_dir/cell_breakdown.rpt w]
proc say {line} {
  puts $::report $line
  puts $line
}

proc median {values} {
  if {![llength $values]} { return "-" }
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} { return [lindex $sorted $middle] }
  expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}
}

proc lookup {dictionary key default} {
  if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
  return $default
}

proc figure {value} {
  if {$value eq "-"} { return $value }
  format %.1f $value
}

proc summary {values} {
  if {![llength $values]} { return "none" }
  format "median %.1f, range %.1f to %.1f" [median $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]
}

# Step of a cell
# The step follows from the stage at which the cell's name first appears and from the name's prefix. The repair
# commands share prefixes (rebuffer is design repair inside timing-driven placement and setup repair after it), so
# a prefix alone does not tell the step, and every stage named here must be in the list.
set rules {
  2_1_floorplan      {rebuffer*}                          {setup repair}
  3_3_place_gp       {input* output*}                     {port buffers}
  3_3_place_gp       {rebuffer*}                          {design repair}
  3_3_place_gp       {scan_out_buffer*}                   {scan-out buffers}
  3_3_place_gp       {spare_*}                            {spare cells}
  3_4_place_resized  {load_slew*}                         {design repair}
  3_5_place_dp       {port_buf_*}                         {port buffers}
  3_5_place_dp       {port_hold_*}                        {port hold delay}
  3_5_place_dp       {remap* rebuffer* load_slew*}        {setup repair}
  4_1_cts            {clkbuf_* clock_*}                   {clock tree}
  4_1_cts            {scan_chain*_end_inverter}           {scan-out buffers}
  4_1_cts            {remap* rebuffer* load_slew*}        {setup repair}
  4_1_cts            {hold*}                              {hold repair}
  4_cts              {remap* rebuffer* load_slew*}        {setup repair}
  4_cts              {hold*}                              {hold repair}
  5_1_grt            {load_slew*}                         {design repair}
  5_1_grt            {remap* rebuffer*}                   {setup repair}
  5_1_grt            {hold*}                              {hold repair}
  5_2_route          {*}                                  {post-route repair}
}
set stages [concat $::env(EARLIER_STAGES) $stage]
set synthesis_stage [lindex $stages 0]
foreach {rule_stage patterns step} $rules {
  if {$rule_stage ni $stages} {
    utl::error FLW 961 "Stage $rule_stage is not in the stage list, so its cells can't be told apart"
  }
}

proc step_of {name stage type} {
  if {$type eq "BLOCK"} { return macros }
  if {$stage eq $::synthesis_stage} { return synthesis }
  if {[string match spare_* $name]} { return "spare cells" }
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} { return "taps and end caps" }
  if {$type eq "CORE_SPACER"} { return "fill and decap" }
  if {[string match CORE_TIE* $type]} { return "tie cells" }
  foreach {rule_stage patterns step} $::rules {
    if {$rule_stage ne $stage} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $step }
    }
  }
  return unclassified
}

# Stage by stage
# Each name keeps the stage and step of its first appearance, and inserted counts the names by step and stage.
set first {}
set inserted {}
set previous {}
set stage_rows {}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_steps {synthesis {tie cells} {port buffers} {port hold delay} {design repair} {setup repair} {clock tree} {hold repair}
  {post-route repair} {scan-out buffers} {spare cells} unclassified}
foreach list_stage $stages {
  set file $cells_dir/$list_stage.cells
  if {![file exists $file]} {
    utl::error FLW 962 "No cell list for stage $list_stage in $cells_dir"
  }
  set current {}
  set new_steps {}
  set new_count 0
  set area 0.0
  set resized 0.0
  set placed 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line name master type cell_area
    dict set current $name $cell_area
    if {$type ne "CORE_SPACER"} { set area [expr {$area + $cell_area}] }
    if {[dict exists $previous $name]} {
      set resized [expr {$resized + $cell_area - [dict get $previous $name]}]
    } else {
      incr new_count
    }
    if {![dict exists $first $name]} {
      set step [step_of $name $list_stage $type]
      dict set first $name [list $list_stage $step]
      dict incr inserted [list $step $list_stage]
      if {$list_stage ne $synthesis_stage} { dict incr new_steps $step }
    }
    if {$type ni {BLOCK CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* $type]} { incr placed }
  }
  close $channel
  set gone_steps {}
  set gone_count 0
  dict for {name cell_area} $previous {
    if {[dict exists $current $name]} continue
    incr gone_count
    dict incr gone_steps [lindex [dict get $first $name] 1]
  }
  lappend stage_rows [list $list_stage [dict size $current] $placed $new_count $gone_count $resized $area $new_steps \
    $gone_steps]
  set previous $current
}

# Stage table
# Utilization counts every cell but fill and decap, with the macros, over the core.
say "Cells added in layout, from the stage databases of [file dirname $::env(LAYOUT_DB)]"
say [format "Core %.3f x %.3f um, %.1f um2. Areas in um2." [expr {double([$core dx]) / $dbu}] \
  [expr {double([$core dy]) / $dbu}] $core_area]
say ""
say [format "%-22s %9s %8s %8s %8s %9s %9s %6s" stage instances placed new gone sizing area util]
foreach row $stage_rows {
  lassign $row list_stage count placed new_count gone_count resized area
  say [format "%-22s %9d %8d %8d %8d %+9.1f %9.1f %5.1f%%" $list_stage $count $placed $new_count $gone_count \
    $resized $area [expr {100.0 * $area / $core_area}]]
}
say ""
say "Placed counts the cells of the netlist, without macros, taps, fill and decap. New cells by step, and gone"
say "cells by the step that had added them:"
foreach row [lrange $stage_rows 1 end] {
  lassign $row list_stage count placed new_count gone_count resized area new_steps gone_steps
  if {!$new_count && !$gone_count} continue
  set added [lmap {step cells} $new_steps { format "%s %d" $step $cells }]
  set removed [lmap {step cells} $gone_steps { format "%s %d" $step $cells }]
  say [format "  %-22s + %s" $list_stage [join $added ", "]]
  if {[llength $removed]} { say [format "  %-22s - %s" "" [join $removed ", "]] }
}
say ""

# Step table of the final cells
set final_count {}
set final_area {}
set step_count {}
set step_area {}
set unclassified {}
dict for {name cell_area} $current {
  lassign [dict get $first $name] first_stage step
  dict incr final_count [list $step $first_stage]
  dict set final_area [list $step $first_stage] [expr {[lookup $final_area [list $step $first_stage] 0.0] + $cell_area}]
  dict incr step_count $step
  dict set step_area $step [expr {[lookup $step_area $step 0.0] + $cell_area}]
}
dict for {name origin} $first {
  if {[lindex $origin 1] eq "unclassified"} { lappend unclassified [list $name {*}$origin] }
}

# Step of every final cell, for the power by step
set steps_list [open $cells_dir/$stage.steps w]
dict for {name cell_area} $current {
  lassign [dict get $first $name] first_stage step
  puts $steps_list [list $name $step $first_stage]
}
close $steps_list
set all_steps [concat $placed_steps {{taps and end caps} {fill and decap} macros}]
say "Cells of $stage by the step and stage that added them. Inserted counts every cell that the step put in,"
say "also those that later steps removed."
say [format "%-20s %-22s %9s %9s %10s" step stage inserted $stage area]
foreach step $all_steps {
  foreach list_stage $stages {
    set key [list $step $list_stage]
    if {![dict exists $inserted $key]} continue
    say [format "%-20s %-22s %9d %9d %10.1f" $step $list_stage [dict get $inserted $key] \
      [lookup $final_count $key 0] [lookup $final_area $key 0.0]]
  }
}
say ""

set placed_total 0
set placed_area 0.0
say [format "%-20s %9s %10s" step $stage area]
foreach step $all_steps {
  if {![dict exists $step_count $step]} continue
  say [format "%-20s %9d %10.1f" $step [dict get $step_count $step] [dict get $step_area $step]]
  if {$step in $placed_steps} {
    incr placed_total [dict get $step_count $step]
    set placed_area [expr {$placed_area + [dict get $step_area $step]}]
  }
}
say [format "%-20s %9d %10.1f" "placed cells" $placed_total $placed_area]
set kept [lookup $step_count synthesis 0]
say [format "Of these, %d cells (%.1f um2) were added in layout. Synthesis gave %d cells, of which %d are placed." \
  [expr {$placed_total - $kept}] [expr {$placed_area - [lookup $step_area synthesis 0.0]}] \
  [lookup $inserted [list synthesis $synthesis_stage] 0] $kept]
set placed_row [lsearch -inline -index 0 $stage_rows 3_place]
if {[llength $placed_row]} {
  say [format "Utilization after placement (3_place) %.1f%%, after routing (%s) %.1f%%." \
    [expr {100.0 * [lindex $placed_row 6] / $core_area}] $stage \
    [expr {100.0 * [lindex [lindex $stage_rows end] 6] / $core_area}]]
}
say ""

file delete $cells_dir/unclassified.txt
if {[llength $unclassified]} {
  set unclassified_list [open $cells_dir/unclassified.txt w]
  foreach entry $unclassified { puts $unclassified_list $entry }
  close $unclassified_list
  say "Cells of no known step: [llength $unclassified], all listed in $cells_dir/unclassified.txt (name, first"
  say "stage, step). The first of them:"
  foreach entry [lrange $unclassified 0 19] { say "  $entry" }
  say ""
}

# Timing at the fast corner
foreach lib $::env(FAST_LIB_FILES) { read_liberty $lib }
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Endpoints of a hold buffer, forward through combinational cells to register and macro inputs and output ports
proc endpoints {buffer} {
  set pending [list $buffer]
  set seen [dict create [$buffer getName] 1]
  set ends {}
  while {[llength $pending]} {
    set cell [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach bterm [[$output getNet] getBTerms] { lappend ends [list port [$bterm getName]] }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        set pin "[$inst getName]/[[$load getMTerm] getName]"
        if {[$master isBlock]} {
          lappend ends [list macro $pin]
        } elseif {[$master isSequential]} {
          lappend ends [list [expr {[[$load getMTerm] getName] eq "SI" ? "scan" : "data"}] $pin]
        } elseif {![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          lappend pending $inst
        }
      }
    }
  }
  return $ends
}

# Start points of a hold buffer, back through combinational cells to registers, macros and input ports
proc startpoints {buffer} {
  set pending [list $buffer]
  set seen [dict create [$buffer getName] 1]
  set starts {}
  while {[llength $pending]} {
    set cell [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach input [$cell getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      foreach bterm [[$input getNet] getBTerms] { lappend starts [list port [$bterm getName]] }
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        lappend starts [list register $inst]
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        lappend pending $inst
      }
    }
  }
  return $starts
}

# Clock arrival midway between early and late, so that the derates cancel, as in the clock skew check
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 963 "No clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Clock cells from a register's clock pin up to the port, each as its output pin
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    lappend path "[$cell getName]/[[$driver getMTerm] getName]"
    set net "NULL"
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set net [$input getNet] }
    }
  }
  return $path
}

# Clock path of a scan link's capture flop apart from its launch flop's, the skew, and whether both hang on one leaf
proc link_figures {launch capture} {
  set launch_path [lreverse [clock_path $launch]]
  set capture_path [lreverse [clock_path $capture]]
  set shared ""
  foreach a $launch_path b $capture_path {
    if {$a ne $b} break
    set shared $a
  }
  set capture_arrival [arrival [get_pins "[$capture getName]/CLK"]]
  set launch_arrival [arrival [get_pins "[$launch getName]/CLK"]]
  set apart [expr {$shared eq "" ? $capture_arrival : $capture_arrival - [arrival [get_pins $shared]]}]
  set one_leaf [expr {[lindex $launch_path end] eq [lindex $capture_path end]}]
  list $apart [expr {$capture_arrival - $launch_arrival}] $one_leaf
}

# Mean register arrival of each clock, which the port budgets count from
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_masters [[$inst getMaster] getName] 1 }
}
set clock_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[dict exists $macro_masters [get_property [$pin instance] ref_name]]} continue
  foreach clock [get_property $pin clocks] {
    dict lappend clock_arrivals [get_name $clock] [arrival $pin]
  }
}
set mean_arrival {}
dict for {clock times} $clock_arrivals {
  dict set mean_arrival $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Hold buffers by class
# A buffer whose endpoints fall in more than one class is counted once, in the first of macro inputs, scan
# shift and functional paths, and the functional ones are split by where their paths start.
set hold_classes {{macro inputs} {scan shift} {functional, from input ports} {functional, to output ports}
  {functional, register to register}}
set class_of {}
set class_ends {}
set mixed {}
set lost {}
dict for {name cell_area} $current {
  if {[lindex [dict get $first $name] 1] ne "hold repair"} continue
  set buffer [$block findInst $name]
  set ends [endpoints $buffer]
  if {![llength $ends]} {
    lappend lost $name
    continue
  }
  set kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
  if {"macro" in $kinds} {
    set class "macro inputs"
  } elseif {"scan" in $kinds} {
    set class "scan shift"
  } else {
    set starts [startpoints $buffer]
    if {"port" in [lmap start $starts { lindex $start 0 }]} {
      set class "functional, from input ports"
    } elseif {$kinds eq "port"} {
      set class "functional, to output ports"
    } else {
      set class "functional, register to register"
    }
  }
  if {[llength [lsearch -all -inline -not -exact $kinds port]] > 1} { dict incr mixed $class }
  dict set class_of $name $class
  dict lappend class_ends $class {*}$ends
}
set hold_stages [lmap list_stage $stages {
  expr {[dict exists $inserted [list "hold repair" $list_stage]] ? $list_stage : [continue]}
}]

set header [format "%-34s %7s %8s" class buffers area]
foreach hold_stage $hold_stages { append header [format " %11s" $hold_stage] }
append header [format " %7s %9s %9s" mixed "slack min" "slack med"]
say "Hold buffers of $stage by the class of their endpoints, traced forward through buffers and logic. Mixed"
say "counts buffers that also reach another class. Hold slack in ps at the endpoints, at the fast corner in"
say "mode [file rootname [file tail $::env(MODE_SDC)]], with the extracted parasitics:"
say $header
set hold_total 0
set hold_area 0.0
foreach class $hold_classes {
  set count 0
  set area 0.0
  set by_stage {}
  dict for {name buffer_class} $class_of {
    if {$buffer_class ne $class} continue
    incr count
    set area [expr {$area + [dict get $current $name]}]
    dict incr by_stage [lindex [dict get $first $name] 0]
  }
  set slacks {}
  foreach end [lsort -unique [lookup $class_ends $class {}]] {
    lassign $end kind pin_name
    set object [expr {$kind eq "port" ? [get_ports $pin_name] : [get_pins $pin_name]}]
    set slack [get_property $object slack_min]
    if {[string is double -strict $slack] && $slack < 1e29} { lappend slacks $slack }
  }
  set row [format "%-34s %7d %8.1f" $class $count $area]
  foreach hold_stage $hold_stages { append row [format " %11d" [lookup $by_stage $hold_stage 0]] }
  set lowest [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "-"}]
  append row [format " %7d %9s %9s" [lookup $mixed $class 0] [figure $lowest] [figure [median $slacks]]]
  say $row
  incr hold_total $count
  set hold_area [expr {$hold_area + $area}]
}
say [format "%-34s %7d %8.1f" total $hold_total $hold_area]
if {[llength $lost]} {
  say "Hold buffers that reach no endpoint: [llength $lost], first [lrange $lost 0 9]"
}
say ""

# Macro clock against the registers that launch into buffered macro pins
# A macro with two clocks (the register file's rclk and wclk) samples each input on the clock of its first letter.
set macro_skews {}
set macro_pins {}
dict for {name class} $class_of {
  if {$class ne "macro inputs"} continue
  set buffer [$block findInst $name]
  set launches [lmap start [startpoints $buffer] {
    expr {[lindex $start 0] eq "register" ? [lindex $start 1] : [continue]}
  }]
  foreach end [endpoints $buffer] {
    lassign $end kind pin_name
    if {$kind ne "macro"} continue
    dict set macro_pins $pin_name 1
    set macro [$block findInst [file dirname $pin_name]]
    set clock_pins [lmap iterm [$macro getITerms] {
      expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? [[$iterm getMTerm] getName] : [continue]}
    }]
    set clock_pin [lindex $clock_pins 0]
    foreach candidate $clock_pins {
      if {[string index $candidate 0] eq [string index [file tail $pin_name] 0]} { set clock_pin $candidate }
    }
    set macro_arrival [arrival [get_pins "[$macro getName]/$clock_pin"]]
    foreach launch $launches {
      lappend macro_skews [expr {$macro_arrival - [arrival [get_pins "[$launch getName]/CLK"]]}]
    }
  }
}
say "Macro inputs: [dict size $macro_pins] buffered macro pins. Macro clock arrival less that of the launching"
say "register, in ps at the fast corner over [llength $macro_skews] register and pin pairs: [summary $macro_skews]."

# Scan chain links, with and without hold buffers
# A link runs from a register's output to the next flop's SI pin, through buffers only.
set link_rows {buffered {} unbuffered {}}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
  set buffered 0
  set driver [[$scan_in getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    if {[lindex [lookup $first [[$driver getInst] getName] {}] 1] eq "hold repair"} { set buffered 1 }
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} continue
  dict lappend link_rows [expr {$buffered ? "buffered" : "unbuffered"}] \
    [link_figures [$driver getInst] $inst]
}
say "Scan shift: chain links from a register to the next SI pin. Clock path apart is the capture arrival less"
say "that of the last clock cell that both share, and skew is capture less launch, as medians in ps at the fast"
say "corner:"
say [format "  %-12s %7s %9s %17s %11s" links count "one leaf" "clock path apart" "skew"]
dict for {kind rows} $link_rows {
  set one_leaf [llength [lsearch -all -index 2 $rows 1]]
  say [format "  %-12s %7d %9d %17s %11s" $kind [llength $rows] $one_leaf \
    [figure [median [lmap row $rows { lindex $row 0 }]]] [figure [median [lmap row $rows { lindex $row 1 }]]]]
}

# Port registers against the mean register arrival
set port_offsets {}
foreach end [lsort -unique [lookup $class_ends "functional, from input ports" {}]] {
  lassign $end kind pin_name
  if {$kind ne "data"} continue
  set clock_pin [get_pins "[file dirname $pin_name]/CLK"]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} continue
  lappend port_offsets [expr {[arrival $clock_pin] - [dict get $mean_arrival [get_name $clocks]]}]
}
say "Functional from input ports: [llength $port_offsets] register endpoints. Their clock arrival less the mean"
say "register arrival of their clock, in ps at the fast corner: [summary $port_offsets]."
say ""

# Verdict
# The steps must account for every placed cell that the database holds, counted by cell type alone.
set faults {}
if {[llength $unclassified]} { lappend faults "[llength $unclassified] cells of no known step" }
if {[llength $lost]} { lappend faults "[llength $lost] hold buffers that reach no endpoint" }
if {$placed_total != [lindex [lindex $stage_rows end] 2]} {
  lappend faults "the steps hold $placed_total cells, the database [lindex [lindex $stage_rows end] 2]"
}
if {[llength $faults]} {
  say "cell breakdown: FAIL ([join $faults {, }])"
  close $report
  exit 1
}
say "cell breakdown: complete"
close $report
