source flow/channelizer/matching.tcl
source flow/lib/clock_subtrees.tcl
source flow/lib/macro_captures.tcl
set block [ord::get_db_block]

# gated subtrees first, so that the core domain's gates hang on the taps like registers
split_wide_gates $gate_cell $gate_span $gate_most_registers
build_gate_trees $gate_cell $gate_driver $gate_leaf $gate_leaf_size $gate_leaf_span
legalize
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

# sinks of the core clock pin
# The clock muxes stay on the pin, because in shift they hand the rx and APB trees to core_clk.
set pin_net [[$block findBTerm $core_clock_port] getNet]
set lane_pins {}
set top_sinks {}
foreach iterm [$pin_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $lane_master} {
    lappend lane_pins $iterm
  } elseif {[$master isBlock] || [$master isSequential] || [$master getName] eq $gate_cell} {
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

# Each tap drives one buffer beside it that heads the tree of its registers and gates. With the tree hung on the tap
# itself, the routed groups came out 0.113 ns apart against 0.058 ns with the buffer (same netlist, two layouts).
set tree_roots {}
foreach tap $top_taps lane {0 1 2 3} {
  lassign [inst_center [driver_of $tap]] x y
  lappend tree_roots [trunk_buffer clock_top${lane}_tree [microns $x] [microns $y] $tap]
}

# The top's registers go to the tap of the lane over or under which they stand.
foreach iterm $top_sinks {
  set root [lindex $tree_roots [quarter_of [$iterm getInst]]]
  $iterm disconnect
  $iterm connect $root
}

# The gates are the kit's, instantiated in the RTL, and keep their size.
set_dont_touch [get_cells -hierarchical -filter "ref_name == $gate_cell" *]

# trees
# Only the top's core taps and the rx and APB clock mux outputs get trees: the trunk and the lane branches are built above.
set tree_nets $tree_roots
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
set cts_tool_options {}
run_hook cts_options
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$cts_tool_options

# The tree builder puts a buffer amid the sinks that it drives, so a tap's tree with sinks in both bands can get a
# buffer across the lane row from most of its loads, and the wire then crosses the lane row twice on their way: a top
# group came out 1.8 ns late on global routes so. Such a buffer moves amid its loads in the band that holds most of
# them, and only the branch to the other band crosses.
set lane_row_low [$lane_box yMin]
set moved_tree_buffers 0
set pending $tree_roots
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || $inst in $trunk_cells} continue
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set output [$pin getNet]
      }
    }
    if {$output eq ""} continue
    set counts {north 0 south 0}
    set sums {north {0 0} south {0 0}}
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} continue
      lassign [inst_center [$load getInst]] x y
      set band [expr {$y < $lane_row_low ? "south" : "north"}]
      dict incr counts $band
      lassign [dict get $sums $band] sum_x sum_y
      dict set sums $band [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
    set most [expr {[dict get $counts north] >= [dict get $counts south] ? "north" : "south"}]
    lassign [inst_center $inst] x y
    set here [expr {$y < $lane_row_low ? "south" : "north"}]
    if {$here ne $most && [dict get $counts $most] > 0} {
      lassign [dict get $sums $most] sum_x sum_y
      set count [dict get $counts $most]
      set box [$inst getBBox]
      $inst setLocation [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}] \
        [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
      incr moved_tree_buffers
    }
    lappend pending $output
  }
}
puts "clock: $moved_tree_buffers tree buffers moved to the band of most of their loads"
legalize

# latency matching
set ::clock_tree_built 1
propagate_clocks
foreach inst $trunk_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
set arrivals [match_groups placement clock]

# shift clocks
# In shift the rx and APB registers run on core_clk through their clock muxes. Each mux takes it from the top's tap
# of its quarter, behind buffers that bring its registers to the core registers' mean arrival, so that paths between
# the domains and the lockup latches see little skew in that mode.
foreach iterm [$pin_net getITerms] {
  set mux [$iterm getInst]
  set master [$mux getMaster]
  if {$mux in $trunk_cells || [$master getName] eq $lane_master || [$master isBlock] || [$master isSequential]} continue
  set tap [lindex $top_taps [quarter_of $mux]]
  lassign [inst_center [driver_of $tap]] x y
  $iterm disconnect
  $iterm connect [trunk_buffer clock_shift_[$mux getName] [microns $x] [microns $y] $tap]
}
match_shift_clocks placement clock

# coefficient macro ahead of the registers that capture its reads
lead_macro_clocks $macro_captures $macro_clock_lead $macro_clock_tolerance $macro_clock_delay \
  [lmap net $tree_roots {$net getName}]
legalize
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
