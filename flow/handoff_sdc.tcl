# Constraints of one mode as a stand-alone SDC, and its read-back on the routed block

read_db $::env(LAYOUT_DB)
foreach lib $::env(CORNER_LIB_FILES) { read_liberty $lib }
read_spef $::env(LAYOUT_SPEF)

# The project's constraints
# Behind the tree the port budgets count from this layout's mean clock arrival once the tree is marked as built.
# The helper that finds it resolves to a -reference_pin on the register nearest the mean at this corner, which
# write_sdc keeps.
if {$::env(SDC_ROLE) eq "project"} {
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
}

# A written file, read alone
# It must source nothing: neither the helper nor another constraint file is at hand at the integrating level.
if {$::env(SDC_ROLE) eq "written"} {
  set file [open $::env(MODE_SDC)]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\M.*$|^.*(/opt/signoff|at_mean_arrival|clock_tree_built).*$} $text line]} {
    puts "FAIL sdc $::env(MODE): the written file depends on the flow: $line"
    exit 1
  }
  read_sdc $::env(MODE_SDC)
  if {[info commands at_mean_arrival] ne ""} {
    puts "FAIL sdc $::env(MODE): a helper of the flow is defined after reading the written file"
    exit 1
  }
}

# Figures: worst setup and hold, the slack through every port, and the worst slack at each macro's inputs
set figures [open $::env(SDC_FIGURES) w]
puts $figures "worst [worst_slack -max] [worst_slack -min]"
foreach port [lsort [lmap port [get_ports *] { get_name $port }]] {
  set object [get_ports $port]
  puts $figures "port $port [get_property $object slack_max] [get_property $object slack_min]"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set worst {slack_max INF slack_min INF}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack]} continue
      if {[dict get $worst $property] eq "INF" || $slack < [dict get $worst $property]} { dict set worst $property $slack }
    }
  }
  puts $figures "macro [$inst getName] [dict get $worst slack_max] [dict get $worst slack_min]"
}
close $figures

# The stand-alone file, with the run and the source named above the writer's own header
if {[info exists ::env(WRITTEN_SDC)]} {
  set written $::env(WRITTEN_SDC).tmp
  write_sdc $written
  set file [open $written]
  set body [read $file]
  close $file
  set project_sdc constraints/[file tail $::env(MODE_SDC)]
  set corner [string toupper $::env(CORNER)]
  set file [open $::env(WRITTEN_SDC) w]
  puts $file "# mxiq, mode $::env(MODE): written by make handoff from $project_sdc on the routed layout of run $::env(HANDOFF_RUN)"
  puts $file "# Port budgets count from the clock pin of the register nearest the mean clock arrival at $corner (-reference_pin)."
  puts -nonewline $file $body
  close $file
  file delete $written
}
