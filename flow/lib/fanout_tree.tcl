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

# Repeaters for long nets of few loads (specification, Long nets): every signal net of the level with at most
# $most_loads loads whose pins span more than $min_span microns, but for nets of ports, clocks, ties, spares and
# dont_touch nets, gets a chain of $cell from its driver toward the centre of its loads, one every $spacing microns of
# the Manhattan way, the last one driving the loads.
proc plan_long_nets {min_span most_loads spacing cell prefix} {
  set block [ord::get_db_block]
  set planned 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    set items {}
    foreach iterm [$net getITerms] {
      lassign [inst_center [$iterm getInst]] x y
      lappend items [list $iterm $x $y]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "" || ![llength $loads] || [llength $loads] > $most_loads} continue
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_tie* [$master getName]] || ([[$driver getInst] isFixed] && ![$master isBlock])} continue
    if {[items_span $items] <= $min_span} continue
    lassign [inst_center [$driver getInst]] x0 y0
    if {[$master isBlock]} {
      set box [$driver getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sx 0
    set sy 0
    foreach load $loads {
      incr sx [lindex $load 1]
      incr sy [lindex $load 2]
    }
    set x1 [expr {$sx / [llength $loads]}]
    set y1 [expr {$sy / [llength $loads]}]
    set steps [expr {int(floor([microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] / $spacing))}]
    if {$steps < 1} continue
    set source $net
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / ($steps + 1)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / ($steps + 1)}]
      set buffer [new_cell $cell ${prefix}_${planned}_$step [list $x $y]]
      set output [new_net ${prefix}_net_${planned}_$step]
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $output
      set source $output
      incr buffers
    }
    foreach load $loads {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $source
    }
    incr planned
  }
  puts "long nets: $planned nets of at most $most_loads loads over $min_span um, $buffers repeaters ($cell every $spacing um)"
}
