# Clock nets on M5 to M7, as the tree was estimated.
set_routing_layers -clock M5-M7

# The tree builder gives its root nets a non-default rule of double spacing,
# and with about 1,100 gated trees (run route-3) the global router counted
# up to 200 tracks on one edge for such a net and had not removed the
# overflow after 30 rounds. A rule of double width and spacing on every clock
# net had already stopped it at its first pass (GRT-0228, run route-1). Clock
# nets therefore keep the default rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 930 "non-default rule taken off $cleared nets"
