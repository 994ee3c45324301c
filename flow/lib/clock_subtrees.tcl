# Subtrees behind the clock gates, built ahead of the tree builder. Each gate gets a driver beside it and one leaf
# buffer for every eight of its registers, in runs along the longer side of the group, with a level of buffers of
# eight leaves each where there are more than eight, and moves to the middle of its leaves. The builder then times
# every gate subtree as a fixed delay behind its gate and balances the tree above against it.
proc runs_of {members size {span 0}} {
  set xs [lmap member $members {lindex [inst_center [$member getInst]] 0}]
  set ys [lmap member $members {lindex [inst_center [$member getInst]] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set order [lsort -integer -indices [expr {$width >= $height ? $xs : $ys}]]
  set count [expr {([llength $members] + $size - 1) / $size}]
  set runs {}
  for {set run 0} {$run < $count} {incr run} {
    set first [expr {$run * [llength $members] / $count}]
    set last [expr {($run + 1) * [llength $members] / $count - 1}]
    lappend runs [lmap index [lrange $order $first $last] {lindex $members $index}]
  }
  # With a span, a run that stretches further is halved along its longer side until none does.
  if {$span > 0} {
    set pending $runs
    set runs {}
    while {[llength $pending]} {
      set run [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set xs [lmap member $run {lindex [inst_center [$member getInst]] 0}]
      set ys [lmap member $run {lindex [inst_center [$member getInst]] 1}]
      set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      if {[llength $run] < 2 || $extent <= $span} {
        lappend runs $run
        continue
      }
      lappend pending {*}[runs_of $run [expr {([llength $run] + 1) / 2}]]
    }
  }
  return $runs
}

# one buffer for each run of loads, at the runs' centre; gives the buffers' input pins
proc buffer_runs {loads size master name {span 0}} {
  set inputs {}
  set index 0
  foreach members [runs_of $loads $size $span] {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [inst_center [$member getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set cell [new_cell $master ${name}_$index [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]]
    set net [new_net ${name}_net_$index]
    [$cell findITerm X] connect $net
    foreach member $members {
      $member disconnect
      $member connect $net
    }
    lappend inputs [$cell findITerm A]
    incr index
  }
  return $inputs
}

# A gate whose registers spread wider than the span, or that clocks more than the most registers, gets copies, one
# for each run of registers along the longer side, each on the gate's own clock, enable and test enable, so that no
# subtree crosses a long way or takes more than a driver and a level of leaves.
proc split_wide_gates {gate_master span most} {
  set block [ord::get_db_block]
  set copies 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $gate_master} continue
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set xs [lmap load $loads {lindex [inst_center [$load getInst]] 0}]
    set ys [lmap load $loads {lindex [inst_center [$load getInst]] 1}]
    set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set count [expr {max(int(ceil([microns $extent] / $span)), ([llength $loads] + $most - 1) / $most)}]
    if {$count < 2} continue
    set runs [runs_of $loads [expr {([llength $loads] + $count - 1) / $count}]]
    set index 0
    foreach members [lrange $runs 1 end] {
      incr index
      lassign [inst_center [[lindex $members 0] getInst]] x y
      set copy [new_cell $gate_master [$gate getName]_copy_$index [list $x $y]]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_net [$gate getName]_copy_net_$index]
      [$copy findITerm GCLK] connect $net
      foreach member $members {
        $member disconnect
        $member connect $net
      }
      incr copies
    }
  }
  puts "gate trees: $copies copies of gates with registers spread over more than $span um or more than $most of them"
}

# With a leaf span, no leaf's registers stretch further than it, in microns.
proc build_gate_trees {gate_master driver_master leaf_master leaf_size {leaf_span 0}} {
  set block [ord::get_db_block]
  set built 0
  set buffers 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $gate_master} continue
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $leaf_size} continue

    set base [$gate getName]
    set loads [buffer_runs $loads $leaf_size $leaf_master ${base}_leaf [expr {$leaf_span > 0 ? [dbu $leaf_span] : 0}]]
    incr buffers [llength $loads]
    set level 0
    while {[llength $loads] > $leaf_size} {
      set loads [buffer_runs $loads $leaf_size $driver_master ${base}_branch${level}]
      incr buffers [llength $loads]
      incr level
    }

    # gate and driver in the middle of the level below
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [inst_center [$load getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    $gate setLocation {*}$middle
    set driver [new_cell $driver_master ${base}_driver $middle]
    set driver_net [new_net ${base}_driver_net]
    [$driver findITerm A] connect $gated
    [$driver findITerm X] connect $driver_net
    foreach load $loads {
      $load disconnect
      $load connect $driver_net
    }
    incr buffers
    incr built
  }
  puts "gate trees: $built gates, $buffers buffers"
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
      set own [new_net ${name}_net]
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

proc register_pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# middle of the latest and earliest register arrival behind each cell
proc sink_middles {cells} {
  set middles {}
  foreach cell $cells {
    set front [list [[$cell findITerm X] getNet]]
    set arrivals {}
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[[$load getMaster] isSequential]} {
            lappend arrivals [register_pin_arrival $load [[$iterm getMTerm] getName]]
          } else {
            lappend next [[$load findITerm X] getNet]
          }
        }
      }
      set front $next
    }
    dict set middles [$cell getName] [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2}]
  }
  return $middles
}

# Each cell takes the size, of those given, whose registers' middle arrival lies nearest the target. Every size is
# timed on all cells at once, so where cells share a driver (shared 1) each cell counts its own stage from its input
# arrival with the first size, which its neighbours' sizes would otherwise shift.
proc size_to_target {cells masters target shared} {
  set db [ord::get_db]
  set options {}
  foreach master $masters {
    foreach cell $cells {
      $cell swapMaster [$db findMaster $master]
    }
    estimate_parasitics -placement
    set middles [sink_middles $cells]
    foreach cell $cells {
      set name [$cell getName]
      if {$master eq [lindex $masters 0]} {
        dict set inputs $name [register_pin_arrival $cell A]
      }
      set middle [dict get $middles $name]
      if {$shared} {
        set middle [expr {$middle - [register_pin_arrival $cell A] + [dict get $inputs $name]}]
      }
      dict lappend options $name $middle
    }
  }
  set sizes {}
  foreach cell $cells {
    set arrivals [dict get $options [$cell getName]]
    set pick 0
    for {set index 1} {$index < [llength $arrivals]} {incr index} {
      if {abs([lindex $arrivals $index] - $target) < abs([lindex $arrivals $pick] - $target)} {
        set pick $index
      }
    }
    $cell swapMaster [$db findMaster [lindex $masters $pick]]
    dict incr sizes [lindex $masters $pick]
  }
  return $sizes
}

# The builder times each gate subtree as one fixed delay and makes up differences only in whole levels, so gated
# registers landed up to 0.1 ns apart. Behind the built tree each gate driver, then each gate leaf, takes the size
# that brings its registers nearest the registers' mean arrival. The gates' clock pins keep their load, so the tree
# above keeps its timing. Smaller leaves are slower only under a load of several registers; a leaf of one or two
# runs faster on buf_2 or buf_1 than on buf_4.
proc trim_gate_trees {gate_master driver_masters leaf_masters} {
  set block [ord::get_db_block]
  set drivers {}
  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_master && [$block findInst [$inst getName]_driver] ne "NULL"} {
      lappend drivers [$block findInst [$inst getName]_driver]
    } elseif {[regexp {^(.*)_leaf_[0-9]+$} [$inst getName] -> base] && [$block findInst ${base}_driver] ne "NULL"} {
      lappend leaves $inst
    }
  }

  estimate_parasitics -placement
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [get_property $pin arrival_max_rise] ne ""} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set driver_sizes [size_to_target $drivers $driver_masters $target 0]
  set leaf_sizes [size_to_target $leaves $leaf_masters $target 1]
  puts [format "gate trees: trimmed to %.3f ns, drivers %s, leaves %s" $target $driver_sizes $leaf_sizes]
}
