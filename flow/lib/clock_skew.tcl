source flow/lib/flat_session.tcl

# limits: skew and insertion delay in ns for each clock
set limits {}
foreach {clock skew insertion} $::env(CLOCK_LIMITS) {
  dict set limits $clock [list $skew $insertion]
}

# The latency of a sink is the arrival of its triggering edge, early and late under the derates. Skew is the largest
# late latency less an early one over every pair of sinks, less the early to late spread at the pin where their paths
# part, which is the credit that the timer gives a path for the clock path that its two ends share.
# A subtree is summed up as {late late_pin early early_pin skew {late_pin early_pin}}.
proc clock_walk {driver clock} {
  global sinks reached left_out
  set children {}
  foreach load [net_loads [get_nets -of_objects $driver]] {
    set name [get_full_name $load]
    if {[dict exists $left_out $name]} {
      dict incr reached $name
      continue
    }
    if {[dict exists $sinks $name]} {
      lassign [dict get $sinks $name] early late
      lappend children [list $late $name $early $name -1e9 {}]
      dict incr reached $name
      continue
    }
    if {[get_property $load is_register_clock]} {
      error "$name is a register clock pin on the $clock tree but no sink of it"
    }
    set cell [get_cells -of_objects $load]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {$clock ni [lmap each [get_property $output clocks] {get_name $each}]} continue
      if {[get_property $cell is_inverter]} {
        error "[get_full_name $cell] inverts $clock, which this measurement does not follow"
      }
      set subtree [clock_walk $output $clock]
      if {[llength $subtree]} {
        lappend children $subtree
      }
    }
  }
  if {![llength $children]} {
    return {}
  }

  # pairs that part at this driver
  set credit [expr {min([get_property $driver arrival_max_rise] - [get_property $driver arrival_min_rise],
                        [get_property $driver arrival_max_fall] - [get_property $driver arrival_min_fall])}]
  set by_late [lsort -real -decreasing -index 0 -indices $children]
  set by_early [lsort -real -increasing -index 2 -indices $children]
  set latest [lindex $children [lindex $by_late 0]]
  set earliest [lindex $children [lindex $by_early 0]]
  set best [list -1e9 {}]
  foreach child $children {
    if {[lindex $child 4] > [lindex $best 0]} {
      set best [lrange $child 4 5]
    }
  }
  if {[llength $children] > 1} {
    foreach late_index $by_late {
      set early_index [lindex $by_early [expr {$late_index == [lindex $by_early 0]}]]
      set late_child [lindex $children $late_index]
      set early_child [lindex $children $early_index]
      set skew [expr {[lindex $late_child 0] - [lindex $early_child 2] - $credit}]
      if {$skew > [lindex $best 0]} {
        set best [list $skew [list [lindex $late_child 1] [lindex $early_child 3]]]
      }
    }
  }
  return [list {*}[lrange $latest 0 1] {*}[lrange $earliest 2 3] {*}$best]
}

set scheduled_patterns [expr {[info exists ::env(SCHEDULED_SINKS)] ? $::env(SCHEDULED_SINKS) : {}}]
set scheduled_limit [expr {[info exists ::env(SCHEDULED_SKEW_LIMIT)] ? $::env(SCHEDULED_SKEW_LIMIT) : 0.0}]

set macro_cells [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set macro_pins {}
foreach cell $macro_cells {
  dict set macro_pins [get_full_name $cell]/A_CLK 1
}

# spare flops by name, and the number expected on this level
set spare_flop_pattern [expr {[info exists ::env(SPARE_FLOP_PATTERN)] ? $::env(SPARE_FLOP_PATTERN) : "*spare_*_flop/CLK"}]
set spare_flops_expected [expr {[info exists ::env(SPARE_FLOPS)] ? $::env(SPARE_FLOPS) : 0}]
set spare_flop_tolerance 0.010
set spare_flops_found 0
set spare_lines {}

set lines [list [format "%-10s %7s %6s %9s %9s %9s %9s %9s %9s %9s %9s %9s %11s  %s" \
  clock sinks macros earliest mean insertion limit balanced limit scheduled skew limit skew_nocrpr verdict]]
set details {}
set failures 0
set macros_found 0
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set clock_name [get_name $clock]
  if {![dict exists $limits $clock_name]} {
    error "no skew and insertion limits for $clock_name"
  }
  lassign [dict get $limits $clock_name] skew_limit insertion_limit

  # sinks: register and macro clock pins, by the source edge that triggers them
  # The register query ignores case analysis and also lists registers behind a clock mux, so each pin's clocks decide.
  set sinks {}
  set macros 0
  set mid_sum 0.0
  set scale [expr {[get_property $clock period] / [$clock period]}]
  lassign [lmap time [$clock waveform] {expr {$time * $scale}}] rise_time fall_time
  foreach {edge option offset} [list rise -rise_clock $rise_time fall -fall_clock $fall_time] {
    foreach pin [all_registers $option $clock -clock_pins] {
      set pin_name [get_full_name $pin]
      set clocks [lmap each [get_property $pin clocks] {get_name $each}]
      if {$clock_name ni $clocks} continue
      if {[llength $clocks] != 1} {
        error "$pin_name is reached by [join $clocks { and }]"
      }
      set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
      set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
      dict set sinks $pin_name [list $early $late]
      set mid_sum [expr {$mid_sum + ($early + $late) / 2}]
      if {[dict exists $macro_pins $pin_name]} {
        incr macros
      }
    }
  }
  if {![dict size $sinks]} {
    error "$clock_name reaches no register"
  }
  incr macros_found $macros

  # the tree from the clock's source
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "$clock_name has [llength $sources] sources"
  }
  set reached {}
  set left_out {}
  set tree [clock_walk [lindex $sources 0] $clock_name]
  set missed {}
  foreach sink [dict keys $sinks] {
    if {![dict exists $reached $sink]} {
      lappend missed $sink
    }
  }
  if {[llength $missed] || [llength [lsort -unique [dict values $reached]]] != 1} {
    puts "not reached once: [join [lrange $missed 0 9] { }]"
    error "$clock_name: the walk from its source met [dict size $reached] of [dict size $sinks] sinks, or some twice"
  }
  lassign $tree latest latest_pin earliest earliest_pin skew pair
  if {[dict size $sinks] == 1} {
    set skew 0.0
  }
  set mean [expr {$mid_sum / [dict size $sinks]}]

  # Sinks that the flow schedules off the balanced tree on purpose, such as macro clock pins that lead the registers
  # capturing their reads, are listed with their offsets from the other sinks' mean. The balanced tree's skew is
  # judged without them against the clock's limit, and the skew with them against the scheduled limit.
  set scheduled {}
  foreach sink [dict keys $sinks] {
    foreach pattern $scheduled_patterns {
      if {[string match $pattern $sink]} {
        dict set scheduled $sink 1
      }
    }
  }
  set balanced_skew $skew
  set scheduled_lines {}
  if {[dict size $scheduled] && [dict size $scheduled] < [dict size $sinks]} {
    set reached {}
    set left_out $scheduled
    set balanced_tree [clock_walk [lindex $sources 0] $clock_name]
    set left_out {}
    set balanced_skew [lindex $balanced_tree 4]
    lassign [lindex $balanced_tree 5] late_pin early_pin
    lappend scheduled_lines [format "%s balanced skew %.3f from %s (late) to %s (early)" $clock_name $balanced_skew \
      $late_pin $early_pin]
    set balanced_sum 0.0
    foreach sink [dict keys $sinks] {
      if {![dict exists $scheduled $sink]} {
        lassign [dict get $sinks $sink] early late
        set balanced_sum [expr {$balanced_sum + ($early + $late) / 2}]
      }
    }
    set balanced_mean [expr {$balanced_sum / ([dict size $sinks] - [dict size $scheduled])}]
    foreach sink [lsort [dict keys $scheduled]] {
      lassign [dict get $sinks $sink] early late
      lappend scheduled_lines [format "%s scheduled %+.3f from the balanced mean %.3f: %s" \
        $clock_name [expr {($early + $late) / 2 - $balanced_mean}] $balanced_mean $sink]
    }
  }
  set verdict [expr {$balanced_skew <= $skew_limit && $skew <= $scheduled_limit && $latest <= $insertion_limit ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr failures
  }
  lappend lines [format "%-10s %7d %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9d %9.3f %9.3f %11.3f  %s" \
    $clock_name [dict size $sinks] $macros $earliest $mean $latest $insertion_limit $balanced_skew $skew_limit \
    [dict size $scheduled] $skew $scheduled_limit [expr {$latest - $earliest}] $verdict]
  lappend details {*}$scheduled_lines
  # Spare flops: each must sit inside the spread of the other sinks of its leaf, within a tolerance, so that an ECO
  # that takes one as a register finds it clocked like its neighbours.
  foreach sink [lsort [dict keys $sinks]] {
    if {![string match $spare_flop_pattern $sink]} continue
    set leaf [get_nets -of_objects [get_pins $sink]]
    set mates {}
    foreach load [net_loads $leaf] {
      set load_name [get_full_name $load]
      if {$load_name ne $sink && [dict exists $sinks $load_name]} {
        lappend mates [dict get $sinks $load_name]
      }
    }
    lassign [dict get $sinks $sink] spare_early spare_late
    if {![llength $mates]} {
      # alone on its leaf, as in a band without registers nearby: the clock's skew above counts it
      set spare_verdict PASS
      set spare_line [format "early %.3f late %.3f, alone on its leaf %s, in the clock's skew above" \
        $spare_early $spare_late [get_full_name $leaf]]
    } else {
      set mate_early [tcl::mathfunc::min {*}[lmap mate $mates {lindex $mate 0}]]
      set mate_late [tcl::mathfunc::max {*}[lmap mate $mates {lindex $mate 1}]]
      set outside [expr {max(0.0, $spare_late - $mate_late, $mate_early - $spare_early)}]
      set spare_verdict [expr {$outside <= $spare_flop_tolerance ? "PASS" : "FAIL"}]
      set spare_line [format "early %.3f late %.3f, leaf %s with %d other sinks from %.3f to %.3f, %.3f outside" \
        $spare_early $spare_late [get_full_name $leaf] [llength $mates] $mate_early $mate_late $outside]
    }
    if {$spare_verdict ne "PASS"} {
      incr failures
    }
    incr spare_flops_found
    lappend spare_lines "$clock_name spare $sink $spare_line $spare_verdict"
  }

  lappend details "$clock_name latest   [format %.3f $latest] $latest_pin"
  lappend details "$clock_name earliest [format %.3f $earliest] $earliest_pin"
  if {[llength $pair]} {
    lassign $pair late_pin early_pin
    lappend details "$clock_name skew     [format %.3f $skew] from $late_pin (late) to $early_pin (early)"
  }
}
if {$macros_found != [llength $macro_cells]} {
  error "[llength $macro_cells] macros, but $macros_found macro clock pins among the sinks"
}

if {$spare_flops_found != $spare_flops_expected} {
  lappend spare_lines "FAIL spare flops: $spare_flops_found found among the sinks, $spare_flops_expected expected"
  incr failures
} else {
  lappend spare_lines "spare flops: $spare_flops_found, each within [format %.3f $spare_flop_tolerance] ns of its leaf's other sinks or failed above"
}

set name clock_skew_${mode}_$corner
lappend lines {*}$details {*}$spare_lines
lappend lines "[expr {$failures ? "FAIL" : "PASS"}] clock skew and insertion, $level, $mode, $corner, in ns"
set report [open $reports/$name.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$failures} {
  exit 1
}
