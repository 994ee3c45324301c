# A planned buffer tree for a net that no timing check sees, such as the scan enable, which case analysis holds in
# both modes: its loads are parted into groups of at most $fanout pins within $distance microns (the first level) or
# within the next entry of $distances (the levels above), each group gets a buffer of that level's cell at its median
# pin, and the buffers are grouped again until the driver takes at most $fanout of them. Repair would otherwise
# buffer such a net by its own rule, with more cells than the fanout limit needs. Needs tie_groups (ties.tcl).
proc fanout_tree {net_name fanout distances cells prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fanout tree: no net $net_name"
  }
  # past the port's own buffer
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[lindex $loads 0] getInst] findITerm X]
    set net [$net getNet]
  }
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [inst_center [$iterm getInst]] x y
    lappend items [list $iterm $x $y]
  }
  set sinks [llength $items]
  set level 0
  set total 0
  while {[llength $items] > $fanout} {
    set distance [lindex $distances [expr {min($level, [llength $distances] - 1)}]]
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set next {}
    set index 0
    foreach group [tie_groups $items $fanout $distance] {
      set xs {}
      set ys {}
      foreach item $group {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
      }
      set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
      set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
      set buffer [new_cell $cell ${prefix}_${level}_$index [list $x $y]]
      set output [new_net ${prefix}_net_${level}_$index]
      [$buffer findITerm X] connect $output
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $output
      }
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "fanout tree $net_name: level $level, [llength $items] loads on $index $cell within $distance um"
    incr total $index
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $net
  }
  puts "fanout tree $net_name: $sinks loads, $total buffers in $level levels"
}
