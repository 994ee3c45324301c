# options of laypnr's tree builder: a bound on the skew that it may spend on timing, and, where a block asks for it,
# no tree delayed to spare hold cells on paths from another tree
set ::cts_tool_options [list -max_skew $::clock_max_skew]
if {[info exists ::clock_keep_tree_latency] && $::clock_keep_tree_latency} {
  lappend ::cts_tool_options -no_tree_balance
}
