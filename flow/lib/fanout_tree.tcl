# Planned buffer trees
# A net's loads are parted into groups of at most $fanout pins within the first of $distances (microns, half the
# perimeter of a group's box), each group gets a buffer of the first of $cells at its median pin, and the buffers are
# grouped again with the next distance and cell, until the driver takes at most $fanout of them within the last
# distance that was used. Repair would otherwise buffer such a net by its own rule. Needs tie_groups (ties.tcl).

proc items_span {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# buffers a net's loads; returns the number of buffers
proc buffer_net_tree {net fanout distances cells prefix} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [inst_center [$iterm getInst]] x y
    lappend items [list $iterm $x $y]
  }
  set level 0
  set total 0
  while {$level < [llength $distances] && ([llength $items] > $fanout || [items_span $items] > [lindex $distances $level])} {
    set distance [lindex $distances $level]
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
    incr total $index
    set items $next
    incr level
  }
  foreach item $items {
    if {[[lindex $item 0] getNet] ne $net} {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
  }
  return $total
}

# a net that no timing check sees, such as the scan enable, which case analysis holds in both modes, past the port's
# own buffer
proc fanout_tree {net_name fanout distances cells prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fanout tree: no net $net_name"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  set total [buffer_net_tree $net $fanout $distances $cells $prefix]
  puts "fanout tree $net_name: $sinks loads, $total buffers"
}

# Every signal net of the level whose pins span more than $min_span microns, but for nets of ports, clocks, ties and
# dont_touch nets, gets a planned tree (specification, Long nets).
proc plan_long_nets {min_span fanout distances cells prefix} {
  set block [ord::get_db_block]
  set planned {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set items {}
    foreach iterm [$net getITerms] {
      lassign [inst_center [$iterm getInst]] x y
      lappend items [list $iterm $x $y]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $items] < 2} continue
    if {[string match sg13g2_tie* [[$driver getMaster] getName]] || [$driver isFixed] && ![[$driver getMaster] isBlock]} continue
    if {[items_span $items] > $min_span} {
      lappend planned $net
    }
  }
  set buffers 0
  set index 0
  foreach net $planned {
    incr buffers [buffer_net_tree $net $fanout $distances $cells ${prefix}_$index]
    incr index
  }
  puts "long nets: [llength $planned] nets over $min_span um, $buffers planned buffers"
}
