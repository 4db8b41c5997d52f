# OpenSTA's fan-in and fan-out queries, under the names that the flow's scripts use

# laypnr has the same queries, with the same options, as get_fanin and get_fanout.
if {[info commands all_fanin] eq "" && [info commands get_fanin] ne ""} {
  proc all_fanin {args} { get_fanin {*}$args }
  proc all_fanout {args} { get_fanout {*}$args }
}
