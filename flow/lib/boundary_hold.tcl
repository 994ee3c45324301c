source flow/lib/flat_session.tcl

# The top's earliest data at each lane's inputs, against the mean early clock arrival at the lane's registers: the
# hold budget that the lane's constraints may take at its inputs (specification, Boundary hold budget).
set budget $::env(LANE_INPUT_HOLD_BUDGET)
set register_clock_pins [all_registers -clock_pins]
set lines {}
set failures 0
set overall ""
foreach lane $lanes {
  set total 0.0
  set count 0
  foreach pin $register_clock_pins {
    if {![string match $lane/* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    error "$lane: no register clock arrivals"
  }
  set clock_mean [expr {$total / $count}]

  set earliest ""
  set earliest_pin ""
  set timed 0
  foreach pattern {in_* coef_*} {
    foreach pin [get_pins -quiet $lane/$pattern] {
      set arrivals {}
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_min_$edge]
        if {$arrival ne "" && [string is double -strict $arrival] && abs($arrival) < 1e6} {
          lappend arrivals $arrival
        }
      }
      if {![llength $arrivals]} {
        error "[get_full_name $pin] has no data arrival"
      }
      incr timed
      set relative [expr {[tcl::mathfunc::min {*}$arrivals] - $clock_mean}]
      if {$earliest eq "" || $relative < $earliest} {
        set earliest $relative
        set earliest_pin [get_full_name $pin]
      }
    }
  }
  if {!$timed} {
    error "$lane: no data inputs found"
  }
  if {$overall eq "" || $earliest < $overall} {
    set overall $earliest
  }
  lappend lines [format "%-8s %5d inputs, registers' mean clock %.3f ns, earliest data %+.3f ns after it at %s" \
    $lane $timed $clock_mean $earliest $earliest_pin]
}
set verdict [expr {$overall >= $budget ? "PASS" : "FAIL"}]
if {$verdict ne "PASS"} {
  incr failures
}
lappend lines [format "%s boundary hold: earliest lane input data %+.3f ns against the budget %+.3f ns, %s, %s" \
  $verdict $overall $budget $mode $corner]
set report [open $reports/boundary_hold_${mode}_$corner.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} {
  exit 1
}
