source flow/lib/flat_session.tcl

check_setup -unconstrained_endpoints

# slack
set name flat_${mode}_$corner
set figures [dict create \
  setup_worst [worst_slack -max] setup_total [total_negative_slack -max] \
  hold_worst [worst_slack -min] hold_total [total_negative_slack -min]]
dict for {figure value} $figures {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "$figure is '$value': the design was not timed"
  }
}
set verdict [expr {[dict get $figures setup_worst] >= 0 && [dict get $figures hold_worst] >= 0 ? "PASS" : "FAIL"}]

# clock gate enables, checked against each gate's own clock pin in func
if {$mode eq "func"} {
  set enables {}
  foreach gate [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
    lappend enables [get_pins [get_full_name $gate]/GATE]
  }
  if {![llength $enables]} {
    error "no clock gate enable pin found"
  }
  set gate_setup 1e9
  set gate_hold 1e9
  foreach pin $enables {
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "[get_full_name $pin] has no $kind slack: the gate was not timed"
      }
      set gate_$kind [expr {min([set gate_$kind], $slack)}]
    }
  }
  dict set figures gate_setup $gate_setup
  dict set figures gate_hold $gate_hold
  puts [format "clock gate enables: %d pins" [llength $enables]]
  report_checks -path_delay max -to $enables -digits 3 > $reports/$name.gate_setup
  report_checks -path_delay min -to $enables -digits 3 > $reports/$name.gate_hold
  if {$gate_setup < 0 || $gate_hold < 0} {
    set verdict FAIL
  }
}

set lines {}
dict for {figure value} $figures {
  lappend lines [format "%-12s %9.3f ns" $figure $value]
}
lappend lines "$verdict flat timing, $level, $mode, $corner"
set summary [open $reports/$name.summary w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/$name.setup
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/$name.hold

if {$verdict ne "PASS"} {
  exit 1
}
