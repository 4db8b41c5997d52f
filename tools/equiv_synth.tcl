# The flow's synthesis once more, with the stages and hints that guide the equivalence proof

set stages $::env(EQUIV_STAGES)
set hints $::env(EQUIV_HINTS)

# synth.tcl is run unchanged, with the stages added to its one synthesize call. The stages do not change the
# netlist, and the settings that the hints need are already in synth.tcl, so this run writes the flow's netlist.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::stages
}

source [file join [file dirname [info script]] synth.tcl]

write_hints $hints
