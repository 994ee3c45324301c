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
