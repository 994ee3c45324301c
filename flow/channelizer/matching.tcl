# Latency matching of the lanes and the top's register groups. The lanes' views give the insertion inside a lane.
# Each lane and each group of top registers is brought to the latest of them, the top's groups to a bias later, by
# buffers ahead of the lane's last buffer or the group's tap. The clock tree stage matches on placement estimates,
# and the route stage again on global routes, where the long wires of the taps' trees come out faster.

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

proc pin_arrival {pin corner {clock ""}} {
  if {$clock eq ""} {
    set clock $::core_clock_port
  }
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc view_insertion {} {
  set text [read [set file [open [lindex [lsearch -all -inline $::env(LIBS_SLOW) */lane_slow.lib] 0]]]]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;[^v]*values\("([0-9.]+)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock: no $kind in the lane's slow view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# the lanes' clock pins from west to east
proc lane_clock_iterms {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::lane_master} {
      lappend found [$inst findITerm $::core_clock_port]
    }
  }
  return [lsort -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} $found]
}

# A top register belongs to the lane over or under which it stands.
proc quarter_of {inst} {
  if {![info exists ::quarter_bounds]} {
    set ::quarter_bounds {}
    set pins [lane_clock_iterms]
    foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
      lappend ::quarter_bounds [expr {([pin_x $left] + [pin_x $right]) / 2}]
    }
  }
  set x [microns [lindex [inst_center $inst] 0]]
  set quarter 0
  foreach bound $::quarter_bounds {
    if {$x > $bound} {
      incr quarter
    }
  }
  return $quarter
}

# clock pins of the top's own core registers, in four groups, found once a session
# The rx registers behind the clock muxes are listed for the core clock too, but no core clock edge reaches them.
proc register_groups {} {
  if {[info exists ::register_groups]} {
    return $::register_groups
  }
  set groups {{} {} {} {}}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock [get_clocks $::core_clock_port] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [catch {pin_arrival $pin slow}]} continue
    set quarter [quarter_of $inst]
    lset groups $quarter [concat [lindex $groups $quarter] [list $pin]]
  }
  set ::register_groups $groups
  return $groups
}

# mean arrivals at the slow corner: lanes 0 to 3, then the top's groups 0 to 3
proc group_arrivals {parasitics} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  if {![info exists ::lane_insertion]} {
    set view [view_insertion]
    if {abs($view - $::lane_insertion_budget) > $::lane_insertion_tolerance} {
      error [format "clock: the lane's slow view gives %.3f ns of insertion, outside its budget of %.3f +- %.3f ns" \
        $view $::lane_insertion_budget $::lane_insertion_tolerance]
    }
    set ::lane_insertion $::lane_insertion_budget
    puts [format "clock: insertion inside a lane %.3f ns by its budget, %.3f ns from its slow view" $::lane_insertion $view]
  }
  set arrivals {}
  foreach iterm [lane_clock_iterms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend arrivals [expr {[pin_arrival $pin slow] + $::lane_insertion}]
  }
  foreach group [register_groups] {
    set sum 0.0
    foreach pin $group {
      set sum [expr {$sum + [pin_arrival $pin slow]}]
    }
    lappend arrivals [expr {$sum / [llength $group]}]
  }
  puts "clock: mean arrivals at the slow corner, lanes and top groups: [lmap value $arrivals {format %.3f $value}]"
  return $arrivals
}

proc match_buffer {name near input} {
  set inst [new_cell $::trunk_buffer_cell $name $near]
  [$inst findITerm A] connect $input
  set output [new_net ${name}_net]
  [$inst findITerm X] connect $output
  return $output
}

# The latest group at the start is the target, and a group gets one more buffer while it is over half a buffer short.
proc match_groups {parasitics prefix} {
  set block [ord::get_db_block]
  set feeds {}
  foreach name {clock_lane0_pin clock_lane1_pin clock_lane2_pin clock_lane3_pin clock_top0 clock_top1 clock_top2 clock_top3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock: no trunk cell $name"
    }
    lappend feeds [$inst findITerm A]
  }
  set arrivals [group_arrivals $parasitics]
  set targets {}
  foreach arrival $arrivals index {0 1 2 3 4 5 6 7} {
    lappend targets [expr {$index < 4 ? $arrival : $arrival - $::top_group_bias}]
  }
  set target [tcl::mathfunc::max {*}$targets]
  set added_cells {}
  for {set step 0} {$step < $::matching_steps} {incr step} {
    set arrivals [group_arrivals $parasitics]
    set added 0
    foreach arrival $arrivals feed $feeds index {0 1 2 3 4 5 6 7} {
      set aim [expr {$index < 4 ? $target : $target + $::top_group_bias}]
      if {$aim - $arrival <= $::matching_step / 2} continue
      set source [$feed getNet]
      unset_dont_touch [get_cells [[$feed getInst] getName]]
      $feed disconnect
      set name ${prefix}_match_${step}_$index
      $feed connect [match_buffer $name [inst_center [$feed getInst]] $source]
      lappend added_cells $name
      incr added
    }
    if {!$added} break
  }
  set arrivals [group_arrivals $parasitics]
  set aligned [concat [lrange $arrivals 0 3] [lmap arrival [lrange $arrivals 4 7] {expr {$arrival - $::top_group_bias}}]]
  set spread [expr {[tcl::mathfunc::max {*}$aligned] - [tcl::mathfunc::min {*}$aligned]}]
  puts [format "clock: groups within %.3f ns of their aims after matching on %s, %d buffers added" $spread $parasitics \
    [llength $added_cells]]
  if {$spread > $::matching_tolerance} {
    error "clock: lanes and top registers still apart after $::matching_steps steps"
  }
  foreach name [concat $added_cells [lmap feed $feeds {[$feed getInst] getName}]] {
    set_dont_touch [get_cells $name]
  }
  return $arrivals
}

# The rx and APB clock muxes, each as {domain mux test_input func_input}. The test input is the one that a shift
# buffer drives.
proc local_clock_muxes {} {
  set block [ord::get_db_block]
  set found {}
  foreach port $::local_clock_ports {
    foreach func_input [[[$block findBTerm $port] getNet] getITerms] {
      set mux [$func_input getInst]
      foreach other [$mux getITerms] {
        if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue
        set driver [driver_of [$other getNet]]
        if {$driver ne "" && [string match clock_shift* [$driver getName]]} {
          lappend found [list $port $mux $other $func_input]
        }
      }
    }
  }
  if {[llength $found] != [llength $::local_clock_ports]} {
    error "clock: [llength $found] clock muxes with a shift input, for [llength $::local_clock_ports] local clocks"
  }
  return $found
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A domain's registers are timed in func from its own pin, so its tree behind the mux is their mean arrival less the
# arrival at the mux's functional input. Buffers ahead of the test input bring the shift arrival to the mean of the
# core groups, while it is over half a buffer early.
proc match_shift_clocks {parasitics prefix} {
  set arrivals [group_arrivals $parasitics]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach entry [local_clock_muxes] {
    lassign $entry domain mux test_input func_input
    set registers [all_registers -clock [get_clocks $domain] -edge_triggered -clock_pins]
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [pin_arrival $pin slow $domain]}]
    }
    set tree [expr {$sum / [llength $registers] - [pin_arrival [iterm_pin $func_input] slow $domain]}]
    for {set step 0} {$step < 2 * $::matching_steps} {incr step} {
      estimate_parasitics -$parasitics
      set early [expr {$target - $tree - [pin_arrival [iterm_pin $test_input] slow]}]
      if {$early <= $::matching_step / 2} break
      set source [$test_input getNet]
      set name ${prefix}_shift_match_${step}_$domain
      $test_input disconnect
      $test_input connect [match_buffer $name [inst_center [driver_of $source]] $source]
      set_dont_touch [get_cells $name]
    }
    puts [format "clock: %s in shift %.3f ns ahead of the core registers' mean" $domain $early]
  }
}
