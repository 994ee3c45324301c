source flow/lib/common.tcl
source flow/channelizer/matching.tcl

# latency matching on the routed database
# The groups were matched on estimates, and the taps' long wires beside the lanes came out up to 0.3 ns apart once
# extracted. Here each group is measured on the extraction of the routed layout, and one that is early of the lanes'
# mean, or of a later group, by more than half a step gets buffers ahead of its feed; only those nets are routed again.
# ECO_CLOCK=report measures and checks the groups without changes.
read_corners
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
propagate_clocks
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)
read_spef $::env(MATCH_SPEF)

set block [ord::get_db_block]
set feeds {}
foreach name {clock_lane0_pin clock_lane1_pin clock_lane2_pin clock_lane3_pin clock_top0 clock_top1 clock_top2 clock_top3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock: no trunk cell $name"
  }
  lappend feeds [$inst findITerm A]
}
set arrivals [group_arrivals extracted]
set target [expr {[tcl::mathop::+ {*}[lrange $arrivals 0 3]] / 4.0}]
set offsets [lmap arrival $arrivals index {0 1 2 3 4 5 6 7} {
  expr {$arrival - $target - ($index < 4 ? 0.0 : $routed_top_group_bias)}
}]
puts [format "clock: routed groups against the lanes' mean %.3f ns, the top's less %.3f: %s" $target \
  $routed_top_group_bias [join [lmap value $offsets {format %+.3f $value}]]]

if {$::env(ECO_CLOCK) eq "report"} {
  set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
  set verdict [expr {$spread <= $matching_tolerance ? "PASS" : "FAIL"}]
  set report [open $reports/clock_groups.rpt w]
  puts $report "group     arrival  offset   (slow corner, mean register clock arrival in ns, lanes by their view, top groups less the bias of [format %.3f $routed_top_group_bias])"
  foreach name {lane0 lane1 lane2 lane3 top0 top1 top2 top3} arrival $arrivals offset $offsets {
    puts $report [format "%-8s %8.3f %+7.3f" $name $arrival $offset]
  }
  puts $report [format "%s groups within %.3f ns (tolerance %.3f)" $verdict $spread $matching_tolerance]
  close $report
  puts [format "%s clock groups within %.3f ns on the routed extraction" $verdict $spread]
  if {$verdict ne "PASS"} {
    exit 1
  }
  exit 0
}

# A group late of the lanes' mean by more than half a step sets the aim instead, and the others are brought to it.
set latest [tcl::mathfunc::max {*}$offsets]
if {$latest > $matching_step / 2} {
  set offsets [lmap offset $offsets {expr {$offset - $latest}}]
  puts [format "clock: a group is %.3f ns late of the lanes' mean, and the others aim at it" $latest]
}

# The buffers go in together: the new wires have no extraction until the layout is extracted again.
set plan {}
foreach feed $feeds offset $offsets {
  set count [expr {int(round(-$offset / $matching_step))}]
  if {$count > 0} {
    lappend plan $feed $count
  } elseif {$offset > $matching_tolerance} {
    puts [format "clock: [[$feed getInst] getName] is %.3f ns late, and no buffer is taken out" $offset]
  }
}
if {![llength $plan]} {
  puts "clock: no group needs a buffer"
  exit 0
}

remove_fillers
global_route -start_incremental
set touched {}
foreach {feed count} $plan {
  set feed_name [[$feed getInst] getName]
  set source [$feed getNet]
  if {$source eq "NULL"} {
    error "clock: $feed_name has no clock net"
  }
  lappend touched $source
  unset_dont_touch [get_cells $feed_name]
  for {set step 0} {$step < $count} {incr step} {
    set name eco_clock_${step}_$feed_name
    set net [match_buffer $name [inst_center [$feed getInst]] [$feed getNet]]
    $feed disconnect
    $feed connect $net
    lappend touched $net
    set_dont_touch [get_cells $name]
  }
  set_dont_touch [get_cells $feed_name]
  puts "clock: $count buffers ahead of $feed_name"
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
legalize
global_route -end_incremental
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -output_drc $reports/eco_clock_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_clock_antenna.rpt
save_stage final
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
