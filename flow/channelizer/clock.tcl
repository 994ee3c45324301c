set block [ord::get_db_block]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc trunk_buffer {name x y input} {
  set inst [new_cell $::trunk_buffer_cell $name [list [dbu $x] [dbu $y]]]
  [$inst findITerm A] connect $input
  set output [new_net ${name}_net]
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# buffers at even steps from one point to another along x, the last one at the end
proc trunk_run {name from_x to_x y input} {
  set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / $::trunk_spacing)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
    set net [trunk_buffer ${name}_$step $x $y $net]
  }
  return $net
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# sinks of the core clock pin
# The clock muxes stay on the pin, because in shift they hand the rx and APB trees to core_clk.
set pin_net [[$block findBTerm $core_clock_port] getNet]
set lane_pins {}
set top_sinks {}
foreach iterm [$pin_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $lane_master} {
    lappend lane_pins $iterm
  } elseif {[$master isBlock] || [$master isSequential]} {
    lappend top_sinks $iterm
  }
}
set lane_pins [lsort -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} $lane_pins]
if {[llength $lane_pins] != 4} {
  error "clock: [llength $lane_pins] lane clock pins on $core_clock_port"
}

# trunk
# It runs east in the bottom rows of the north band, under the coefficient macro, from the pin to the centre split.
set lane_box [[[lindex $lane_pins 0] getInst] getBBox]
set trunk_y [expr {[microns [$lane_box yMax]] + $row_height}]
set die [$block getDieArea]
set centre_x [expr {[microns [$die xMax]] / 2}]
set pin_box [[$block findBTerm $core_clock_port] getBBox]
set trunk_cells {}
set centre [trunk_run clock_trunk [microns [$pin_box xMax]] $centre_x $trunk_y $pin_net]

# balanced split to the lanes
# Each pair of lanes gets a branch point midway between their clock pins, and each lane a last buffer at its pin.
# The top's own core registers are fed from below the centre split too: each lane's last buffer has a sibling
# that feeds the top's registers over that lane, in the north and the south band.
set lane_leaves {}
set top_taps {}
foreach pair {{0 1} {2 3}} side {west east} {
  lassign $pair first second
  set branch_x [expr {([pin_x [lindex $lane_pins $first]] + [pin_x [lindex $lane_pins $second]]) / 2}]
  set branch [trunk_run clock_$side $centre_x $branch_x $trunk_y $centre]
  foreach lane $pair {
    set iterm [lindex $lane_pins $lane]
    set approach [trunk_run clock_lane$lane $branch_x [pin_x $iterm] $trunk_y $branch]
    set leaf [trunk_buffer clock_lane${lane}_pin [pin_x $iterm] $trunk_y $approach]
    $iterm disconnect
    $iterm connect $leaf
    lappend lane_leaves $leaf
    lappend top_taps [trunk_buffer clock_top$lane [pin_x $iterm] $trunk_y $approach]
  }
}

# The top's registers go to the tap of the lane over or under which they stand.
set bounds {}
foreach left [lrange $lane_pins 0 end-1] right [lrange $lane_pins 1 end] {
  lappend bounds [expr {([pin_x $left] + [pin_x $right]) / 2}]
}
proc quarter_of {inst} {
  set x [microns [lindex [inst_center $inst] 0]]
  set quarter 0
  foreach bound $::bounds {
    if {$x > $bound} {
      incr quarter
    }
  }
  return $quarter
}
foreach iterm $top_sinks {
  set tap [lindex $top_taps [quarter_of [$iterm getInst]]]
  $iterm disconnect
  $iterm connect $tap
}

# trees
# Only the top's core taps and the rx and APB clock mux outputs get trees: the trunk and the lane branches are built above.
set tree_nets $top_taps
foreach port $local_clock_ports {
  set source [[[$block findBTerm $port] getNet] getITerms]
  foreach iterm $source {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_nets [$output getNet]
      }
    }
  }
}
set tree_nets [lsort -unique $tree_nets]
puts "clock: trunk of [llength $trunk_cells] buffers, trees on [join [lmap net $tree_nets {$net getName}] {, }]"
legalize
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
# The coefficient macro's clock pin is balanced with the registers, not ahead of them by the macro's own insertion,
# because the skew limit counts macro clock pins too.
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -max_skew $clock_max_skew \
  -no_insertion_delay
legalize

# latency matching
# The lanes' views give the insertion inside each lane. The four lanes and the four groups of top registers are
# each brought to the latest of them by buffers ahead of the lane's last buffer or the group's tap, until all
# are within the tolerance.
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

proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($::core_clock_port ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# mean arrivals: lanes 0 to 3, then the top's groups 0 to 3
proc group_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach iterm $::lane_pins {
    lappend arrivals [expr {[pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow] + $::lane_insertion}]
  }
  foreach tap $::top_taps {
    set sum 0.0
    set count 0
    foreach iterm $::top_sinks {
      if {[$iterm getNet] eq "NULL"} continue
      set inst [$iterm getInst]
      if {[lindex $::top_taps [quarter_of $inst]] ne $tap || [[$inst getMaster] isBlock]} continue
      set sum [expr {$sum + [pin_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slow]}]
      incr count
    }
    lappend arrivals [expr {$sum / $count}]
  }
  puts "clock: mean arrivals at the slow corner, lanes and top groups: [lmap value $arrivals {format %.3f $value}]"
  return $arrivals
}

set ::clock_tree_built 1
propagate_clocks
set lane_insertion [view_insertion]
puts [format "clock: insertion inside a lane %.3f ns from its slow view" $lane_insertion]
foreach inst $trunk_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
set feeds [concat [lmap leaf $lane_leaves {[driver_of $leaf] findITerm A}] [lmap tap $top_taps {[driver_of $tap] findITerm A}]]
# The latest group at the start is the target, and a group gets one more buffer while it is over half a buffer short.
set target [tcl::mathfunc::max {*}[group_arrivals]]
for {set step 0} {$step < $matching_steps} {incr step} {
  set arrivals [group_arrivals]
  set added 0
  foreach arrival $arrivals feed $feeds index {0 1 2 3 4 5 6 7} {
    if {$target - $arrival <= $matching_step / 2} continue
    set source [$feed getNet]
    lassign [inst_center [$feed getInst]] x y
    $feed disconnect
    $feed connect [trunk_buffer clock_match_${step}_$index [microns $x] [microns $y] $source]
    incr added
  }
  if {!$added} break
}
set arrivals [group_arrivals]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "clock: groups within %.3f ns after matching" $spread]
if {$spread > $matching_tolerance} {
  error "clock: lanes and top registers still apart after $matching_steps steps"
}
legalize
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
