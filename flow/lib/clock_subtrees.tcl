# Subtrees behind the clock gates, built ahead of the tree builder. Each gate gets a driver beside it and one leaf
# buffer for every eight of its registers, in runs along the longer side of the group, and moves to the middle of
# its leaves. The builder then times every gate subtree as a fixed delay behind its gate and balances the root tree
# against it.
proc build_gate_trees {gate_master driver_master leaf_master leaf_size} {
  set block [ord::get_db_block]
  set built 0
  set leaves 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $gate_master} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $leaf_size} continue

    # runs of registers along the longer side
    set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
    set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -integer -indices [expr {$axis == 0 ? $xs : $ys}]]
    set count [expr {([llength $sinks] + $leaf_size - 1) / $leaf_size}]
    set base [$gate getName]
    set driver_net [new_net ${base}_gated]
    set leaf_x 0
    set leaf_y 0
    for {set run 0} {$run < $count} {incr run} {
      set first [expr {$run * [llength $sinks] / $count}]
      set last [expr {($run + 1) * [llength $sinks] / $count - 1}]
      set members [lmap index [lrange $order $first $last] {lindex $sinks $index}]
      set sum_x 0
      set sum_y 0
      foreach sink $members {
        lassign [inst_center [$sink getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set leaf [new_cell $leaf_master ${base}_leaf_$run [list $x $y]]
      set leaf_net [new_net ${base}_leaf_$run]
      [$leaf findITerm A] connect $driver_net
      [$leaf findITerm X] connect $leaf_net
      foreach sink $members {
        $sink disconnect
        $sink connect $leaf_net
      }
      incr leaf_x $x
      incr leaf_y $y
      incr leaves
    }

    # gate and driver in the middle of the leaves
    set x [expr {$leaf_x / $count}]
    set y [expr {$leaf_y / $count}]
    $gate setLocation $x $y
    set driver [new_cell $driver_master ${base}_driver [list $x $y]]
    [$driver findITerm A] connect $gated
    [$driver findITerm X] connect $driver_net
    incr built
  }
  puts "gate trees: $built gates, $leaves leaf buffers"
}

# The tree builder clocks the macros ahead of the registers. Each macro clock pin that lies more than the tolerance
# ahead of the registers' mean arrival gets a delay cell of its own, round by round, timed on placement estimates
# at the corner that the session times first.
proc balance_macro_clocks {delay_master tolerance rounds} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
      if {![get_property $pin is_register_clock]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      set total [expr {$total + $arrival}]
      incr count
    }
    set mean [expr {$total / $count}]
    set moved 0
    foreach pin [get_pins -hierarchical */A_CLK] {
      set arrival [get_property $pin arrival_max_rise]
      puts [format "balance round %d: %s at %.3f ns, registers' mean %.3f ns" $round [get_full_name $pin] $arrival $mean]
      if {$mean - $arrival <= $tolerance} continue
      set iterm [$block findITerm [get_full_name $pin]]
      set inst [$iterm getInst]
      set upstream [$iterm getNet]
      set name [$inst getName]_clock_delay_$round
      set cell [new_cell $delay_master $name [inst_center $inst]]
      set own [new_net $name]
      $iterm disconnect
      $iterm connect $own
      [$cell findITerm A] connect $upstream
      [$cell findITerm X] connect $own
      incr moved
    }
    incr added $moved
    if {!$moved} break
    legalize
  }
  puts "balance: $added delay cells at macro clock pins"
}
