# Structure of the core clock tree of the routed block, its insertion delay by region and its share of OCV

read_db $::env(LAYOUT_DB)
foreach lib $::env(CORNER_LIB_FILES) { read_liberty $lib }
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_name clk

set report [open $::env(CLOCK_REPORT) w]
set failures 0
proc fail {message} {
  puts $::report "FAIL $message"
  incr ::failures
}

# A section that stops on an error is reported as failed, and the report goes on with the next one.
proc section {title body} {
  puts $::report ""
  puts $::report $title
  if {[catch {uplevel 1 $body} message]} { fail "$title: $message" }
}

proc microns {value} { expr {double($value) / $::dbu} }

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Early and late clock arrival at a pin, in ps
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no arrival at [get_full_name $pin]"
  }
  list $early $late
}

# Midway between early and late, where the derates cancel
proc nominal {pin} {
  lassign [arrivals $pin] early late
  expr {($early + $late) / 2.0}
}

proc output_pin {inst} {
  get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# Registers and macros end the tree; buffers, inverters, clock gates and the clock mux pass it on.
proc is_sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}
}

puts $report "Clock $clock_name of $::env(LAYOUT_DB)"
puts $report "Corner $::env(CORNER), mode [file rootname [file tail $::env(MODE_SDC)]]. Times in ps, lengths in um."
puts $report "A nominal arrival is midway between the early and late arrival, where the derates cancel."

# Floorplan regions
# The bank macros stand in two rows with the bands of logic between them, and the soft blockages at the
# ends of the channels mark the channel mouths.
set regions {}
set mouths {}
section "Floorplan regions" {
  set core [$block getCoreArea]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    dict set rows [$box yMin] [$box yMax]
  }
  if {[dict size $rows] != 2} { error "[dict size $rows] rows of bank macros, not 2" }
  lassign [lsort -integer [dict keys $rows]] south_row north_row
  set regions [list \
    "south band" [$core yMin] $south_row \
    "south channels" $south_row [dict get $rows $south_row] \
    "middle band" [dict get $rows $south_row] $north_row \
    "north channels" $north_row [dict get $rows $north_row] \
    "north band" [dict get $rows $north_row] [$core yMax]]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend mouths [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts $report [format "%-16s %8s %8s" region "y from" "y to"]
  foreach {name low high} $regions {
    puts $report [format "%-16s %8.2f %8.2f" $name [microns $low] [microns $high]]
  }
  puts $report [format "Channel mouths: %d, %.2f um deep" [llength $mouths] \
    [microns [expr {[lindex $mouths 0 3] - [lindex $mouths 0 1]}]]]
}

proc region {x y} {
  foreach box $::mouths {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return "channel mouths" }
  }
  foreach {name low high} $::regions {
    if {$y >= $low && $y < $high} { return $name }
  }
  return "outside core"
}

proc inst_region {inst} { region {*}[centre [$inst getBBox]] }

# Sinks below each net of the tree with their centroid, and the buffer levels above each sink
set port [$block findBTerm $clock_name]
set root_net [$port getNet]
set sinks_below {}
set sink_levels {}
proc count_sinks {net levels} {
  set total {0 0 0}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_sink $inst]} {
      dict set ::sink_levels [$inst getName] $levels
      lassign [centre [$inst getBBox]] x y
      set below [list 1 $x $y]
    } else {
      set next [output_net $inst]
      if {$next eq ""} continue
      set below [count_sinks $next [expr {$levels + 1}]]
    }
    set total [lmap sum $total value $below { expr {$sum + $value} }]
  }
  dict set ::sinks_below [$net getName] $total
  return $total
}
count_sinks $root_net 0

# Top of the tree
# Level 0 is the root buffer on the clock pin, and each level is driven by the one above.
set tree_levels 3
section "Top of the tree, levels 0 to $tree_levels" {
  puts $report "Sinks are the register and macro clock pins below, the APB flops behind the clock mux included,"
  puts $report "and sinks x and y their centroid. Arrival is the nominal arrival at the output."
  puts $report [format "%-5s %-20s %-20s %7s %7s %-16s %6s %6s %7s %7s %8s" \
    level instance cell x y region fanout sinks "sinks x" "sinks y" arrival]
  set level 0
  set current [lmap iterm [loads $root_net] { $iterm getInst }]
  if {[llength $current] != 1 || [is_sink [lindex $current 0]]} {
    error "the clock pin drives [llength $current] cells, not one root buffer"
  }
  while {$level <= $tree_levels && [llength $current]} {
    set next {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $current] {
      lassign [centre [$inst getBBox]] x y
      set cell [[$inst getMaster] getName]
      set net [expr {[is_sink $inst] ? "" : [output_net $inst]}]
      if {$net eq ""} {
        puts $report [format "%-5d %-20s %-20s %7.2f %7.2f %-16s %6s %6s %7s %7s %8s" $level [$inst getName] $cell \
          [microns $x] [microns $y] [region $x $y] - - - - -]
        continue
      }
      lassign [dict get $sinks_below [$net getName]] count sum_x sum_y
      set centroid [expr {$count ? [list [format %.1f [microns [expr {$sum_x / $count}]]] \
        [format %.1f [microns [expr {$sum_y / $count}]]]] : {- -}}]
      puts $report [format "%-5d %-20s %-20s %7.2f %7.2f %-16s %6d %6d %7s %7s %8.1f" $level [$inst getName] $cell \
        [microns $x] [microns $y] [region $x $y] [llength [loads $net]] $count {*}$centroid \
        [nominal [output_pin $inst]]]
      lappend next {*}[lmap iterm [loads $net] { $iterm getInst }]
    }
    set current $next
    incr level
  }
}

# Routed length of a net by layer, summed over its wire segments, in database units
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "[$net getName] has no routed wire" }
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set layer ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $lengths
}

proc format_layers {lengths} {
  join [lmap layer [lsort [dict keys $lengths]] { format "%s %.1f" $layer [microns [dict get $lengths $layer]] }] ", "
}

# Wire from the clock pin to the first branch
# The chain follows nets with a single load through the buffers on the way. The first branch is the first
# driver whose net has more than one load.
section "Wire from the clock pin to the first branch" {
  set chain {}
  set net $root_net
  while {[llength [loads $net]] == 1} {
    set inst [[lindex [loads $net] 0] getInst]
    if {[is_sink $inst]} { error "the clock pin drives a single sink, [$inst getName]" }
    lappend chain $net
    set net [output_net $inst]
    if {$net eq ""} { error "[$inst getName] drives nothing" }
  }
  if {![llength $chain]} { error "the clock pin net $clock_name branches at the pin" }
  set branch [[$net getFirstOutput] getInst]
  lassign [centre [$port getBBox]] pin_x pin_y
  puts $report [format "Clock pin at %.2f %.2f (%s)" [microns $pin_x] [microns $pin_y] [region $pin_x $pin_y]]
  puts $report [format "%-20s %-22s %-22s %8s %8s  %s" net from to routed manhattan layers]
  set total 0
  set total_layers {}
  foreach chain_net $chain {
    set load [lindex [loads $chain_net] 0]
    set driver [$chain_net getFirstOutput]
    if {$driver eq "NULL"} {
      set from "pin $clock_name"
      lassign [centre [$port getBBox]] x1 y1
    } else {
      set from [[$driver getInst] getName]
      lassign [centre [$driver getBBox]] x1 y1
    }
    lassign [centre [$load getBBox]] x2 y2
    set lengths [layer_lengths $chain_net]
    set routed [tcl::mathop::+ {*}[dict values $lengths]]
    incr total $routed
    dict for {layer length} $lengths { dict incr total_layers $layer $length }
    puts $report [format "%-20s %-22s %-22s %8.1f %8.1f  %s" [$chain_net getName] $from [[$load getInst] getName] \
      [microns $routed] [microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]] [format_layers $lengths]]
  }
  set branch_input [lindex [loads [lindex $chain end]] 0]
  lassign [centre [$branch_input getBBox]] branch_x branch_y
  lassign [centre [$block getCoreArea]] core_x core_y
  puts $report [format "First branch: %s (%s) at %.2f %.2f in the %s, fanout %d" [$branch getName] \
    [[$branch getMaster] getName] [microns $branch_x] [microns $branch_y] [region $branch_x $branch_y] \
    [llength [loads $net]]]
  puts $report [format "Pin to first branch: routed %.1f, manhattan %.1f, buffers on the way %d, layers %s" \
    [microns $total] [microns [expr {abs($branch_x - $pin_x) + abs($branch_y - $pin_y)}]] [expr {[llength $chain] - 1}] \
    [format_layers $total_layers]]
  puts $report [format "Nominal arrival at the first branch output: %.1f; core centre lies %.1f from the branch" \
    [nominal [output_pin $branch]] [microns [expr {abs($core_x - $branch_x) + abs($core_y - $branch_y)}]]]
}

# Clock sinks with their region, nominal arrival and side of the die
# A macro's write clock has no clock-to-output arc, so macro clock pins are taken from the macros themselves.
set sinks {}
set macro_count 0
set other_clocks 0
section "Clock sinks" {
  lassign [centre [$block getCoreArea]] core_x core_y
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    if {$clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      incr other_clocks
      continue
    }
    lassign [centre [$inst getBBox]] x y
    lappend sinks [list [region $x $y] [expr {$x < $core_x ? "west" : "east"}] [nominal $pin] \
      [dict get $sink_levels [$inst getName]]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set region "macros, [inst_region $inst]"
    regsub {^macros, (north|south) channels$} $region {macros, \1 row} region
    set clock_pins 0
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
      if {![get_property $pin is_clock]} continue
      if {$clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
      lassign [centre [$inst getBBox]] x y
      lappend sinks [list $region [expr {$x < $core_x ? "west" : "east"}] [nominal $pin] \
        [dict get $sink_levels [$inst getName]]]
      incr clock_pins
    }
    if {!$clock_pins} { error "macro [$inst getName] has no clock pin on $clock_name" }
  }
  puts $report [format "%d register and macro clock pins on %s, %d macros; %d register clock pins on other clocks left out" \
    [llength $sinks] $clock_name $macro_count $other_clocks]
}

proc statistics {values} {
  set sorted [lsort -real $values]
  list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# Insertion delay by region
# Every band and both channel rows must hold registers; the mouths may be empty.
section "Insertion delay at $::env(CORNER), nominal arrival at the clock pins" {
  puts $report [format "%-24s %6s %8s %8s %8s %8s %9s %9s %7s" group count min mean max skew "west mean" "east mean" levels]
  set groups [concat [lmap {name low high} $regions { set name }] [list "channel mouths" registers]]
  foreach {name low high} $regions {
    if {[string match *channels $name]} { lappend groups "macros, [lindex $name 0] row" }
  }
  lappend groups "macros, middle band" macros "all sinks"
  foreach group $groups {
    set times {}
    set sides {west {} east {}}
    set levels {}
    foreach sink $sinks {
      lassign $sink region side time level
      set kind [expr {[string match macros* $region] ? "macros" : "registers"}]
      if {$group ni [list $region $kind "all sinks"]} continue
      lappend times $time
      dict lappend sides $side $time
      lappend levels $level
    }
    if {![llength $times]} {
      puts $report [format "%-24s %6d" $group 0]
      if {$group ne "channel mouths"} { fail "no clock sinks in the $group" }
      continue
    }
    lassign [statistics $times] count low average high
    set side_means [lmap side {west east} {
      expr {[llength [dict get $sides $side]] ? [format %.1f [lindex [statistics [dict get $sides $side]] 2]] : "-"}
    }]
    set level_range [lsort -integer -unique $levels]
    puts $report [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f %9s %9s %7s" $group $count $low $average $high \
      [expr {$high - $low}] {*}$side_means "[lindex $level_range 0]-[lindex $level_range end]"]
  }
  puts $report "West and east are the sinks on either side of the core's centre line. Levels count the buffers and"
  puts $report "gates between the clock pin and the sink."
}

# Common and divergent clock path of a path end, from the clock source on
proc clock_paths {end} {
  set start [get_full_name [get_property $end startpoint]]
  set launch {}
  set data_pins [lreverse [[$end path] pins]]
  set index [lsearch -exact [lmap pin $data_pins { get_full_name $pin }] $start]
  if {$index > 0} { set launch [lrange $data_pins 0 [expr {$index - 1}]] }
  set capture {}
  if {![catch {$end target_clk_path} target] && $target ne "NULL"} {
    set capture [lreverse [$target pins]]
  }
  set common {}
  foreach launch_pin $launch capture_pin $capture {
    if {$launch_pin eq "" || $capture_pin eq ""} break
    if {[get_full_name $launch_pin] ne [get_full_name $capture_pin]} break
    set common $launch_pin
  }
  list $launch $capture $common
}

# Late less early arrival, half of which is the derate on one side of a clock path
proc spread {pin} {
  lassign [arrivals $pin] early late
  expr {$late - $early}
}

proc place_of {pin} {
  if {[get_property $pin is_port]} { return port }
  lassign [centre [[sta::sta_to_db_inst [$pin instance]] getBBox]] x y
  format "%.1f %.1f, %s" [microns $x] [microns $y] [region $x $y]
}

proc report_paths {title ends} {
  puts $::report ""
  puts $::report $title
  puts $::report [format "%3s %7s %8s %8s %-22s %8s %8s %8s %6s %7s %7s %6s" \
    "" slack launch capture "common point" common "div l" "div c" crpr "l-e com" raw left]
  set names {}
  set figures {}
  set number 0
  foreach end $ends {
    incr number
    lassign [clock_paths $end] launch capture common
    set raw 0.0
    set launch_text port
    set capture_text port
    set common_text -
    set common_latency -
    set divergent_launch -
    set divergent_capture -
    set common_spread 0.0
    set common_time 0.0
    if {[llength $common]} {
      set common_time [nominal $common]
      set common_latency [format %.1f $common_time]
      set common_spread [spread $common]
      set common_text [get_full_name [$common instance]]
      if {$common_text eq ""} { set common_text [get_full_name $common] }
    }
    if {[llength $launch]} {
      set launch_pin [lindex $launch end]
      set raw [expr {$raw + [spread $launch_pin] / 2.0}]
      set launch_text [format %.1f [nominal $launch_pin]]
      set divergent_launch [format %.1f [expr {[nominal $launch_pin] - $common_time}]]
    }
    if {[llength $capture]} {
      set capture_pin [lindex $capture end]
      set raw [expr {$raw + [spread $capture_pin] / 2.0}]
      set capture_text [format %.1f [nominal $capture_pin]]
      set divergent_capture [format %.1f [expr {[nominal $capture_pin] - $common_time}]]
    }
    set crpr [expr {[$end crpr] * 1e12}]
    set left [expr {$raw - $crpr}]
    puts $::report [format "%3d %7.1f %8s %8s %-22s %8s %8s %8s %6.1f %7.1f %7.1f %6.1f" $number \
      [get_property $end slack] $launch_text $capture_text $common_text $common_latency $divergent_launch \
      $divergent_capture $crpr $common_spread $raw $left]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    lappend names [format "%3d %s (%s) -> %s (%s)" $number [get_full_name $start] [place_of $start] \
      [get_full_name $finish] [place_of $finish]]
    lappend figures [list $common_time $crpr $raw $left [get_property $end slack]]
  }
  if {![llength $figures]} { error "no paths" }
  set columns {}
  foreach figure $figures {
    foreach name {common crpr raw left slack} value $figure { dict lappend columns $name $value }
  }
  set means [lmap name {common crpr raw left slack} { lindex [statistics [dict get $columns $name]] 2 }]
  puts $::report [format "Mean over %d paths: common part %.1f, CRPR %.1f, clock OCV %.1f before CRPR and %.1f after, slack %.1f" \
    [llength $figures] {*}$means]
  puts $::report [join $names "\n"]
  return [llength $figures]
}

# Clock OCV of the worst setup paths
# The late launch and early capture clock paths each carry half their late-early spread as derate. CRPR gives
# back the spread of the common part, so what is left sits on the divergent parts. Input ports launch at a
# fixed delay from the mean arrival and have no launch clock path.
set worst_count $::env(WORST_PATHS)
if {$worst_count > 0} {
  section "Clock OCV in the $worst_count worst setup paths of $clock_name at $::env(CORNER)" {
    puts $report "launch and capture: nominal latency at the clock pins, or port for an input port, which launches at"
    puts $report "its delay from the mean arrival; common: nominal latency of the common point; div l and div c: nominal"
    puts $report "latency below it; crpr as the timer reports it; l-e com: late less early arrival at the common point;"
    puts $report "raw: derate on the clock paths before CRPR; left: raw less CRPR. An output port is captured at the"
    puts $report "register clock pin that its delay refers to."
    set ends [find_timing_paths -path_delay max -group_path_count $worst_count -sort_by_slack -path_group $clock_name]
    if {[report_paths "All start points" $ends] != $worst_count} { error "fewer than $worst_count paths" }
    set ends [find_timing_paths -path_delay max -group_path_count $worst_count -sort_by_slack \
      -path_group $clock_name -from [all_registers]]
    if {[report_paths "Launched by a register or macro" $ends] != $worst_count} { error "fewer than $worst_count paths" }
  }
}

puts $report ""
if {$failures} {
  puts $report "clock structure $::env(CORNER): FAIL ($failures)"
  close $report
  exit 1
}
puts $report "clock structure $::env(CORNER): done"
close $report
