source flow/lib/flat_session.tcl

# worst setup and hold slack of every port
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.4f $value]
}

set ports [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]]
set slacks {}
foreach name $ports {
  set port [get_ports $name]
  dict set slacks $name [list [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
}
dict set slacks (design) [list [slack_text [worst_slack -max]] [slack_text [worst_slack -min]]]

set table [open $::env(PORT_SLACK) w]
dict for {name pair} $slacks {
  puts $table "$name [join $pair { }]"
}
close $table
puts "port slack: [llength $ports] ports, $sdc, in $::env(PORT_SLACK)"

if {![info exists ::env(PORT_REFERENCE)]} {
  exit
}

# against the reference run
# A port missing on either side, or one that is timed on one side only, counts as a difference.
proc difference {one other} {
  if {$one eq $other} {
    return 0.0000
  }
  if {"inf" in [list $one $other] || "missing" in [list $one $other]} {
    return inf
  }
  return [format %.4f [expr {abs($one - $other)}]]
}

set reference {}
set file [open $::env(PORT_REFERENCE)]
foreach line [split [string trim [read $file]] \n] {
  dict set reference [lindex $line 0] [lrange $line 1 2]
}
close $file

set limit 0.001
set worst {setup 0.0000 hold 0.0000}
set faults {}
set rows {}
foreach name [lsort -dictionary -unique [concat [dict keys $reference] [dict keys $slacks]]] {
  set before [expr {[dict exists $reference $name] ? [dict get $reference $name] : {missing missing}}]
  set after [expr {[dict exists $slacks $name] ? [dict get $slacks $name] : {missing missing}}]
  set row [list $name]
  foreach check {setup hold} one $before other $after {
    set gap [difference $one $other]
    if {$gap eq "inf" || $gap > $limit} {
      lappend faults "$name $check $one $other"
    }
    if {$gap eq "inf" || $gap > [dict get $worst $check]} {
      dict set worst $check $gap
    }
    lappend row $one $other $gap
  }
  lappend rows $row
}

set report [open $::env(PORT_COMPARISON) w]
puts $report [format "%-32s %10s %10s %8s %10s %10s %8s" port setup_ref setup diff hold_ref hold diff]
foreach row $rows {
  puts $report [format "%-32s %10s %10s %8s %10s %10s %8s" {*}$row]
}
close $report

set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set summary [format "%s port timing, %s, %s with core_clk at %.4f ns, %s: %d ports, largest difference setup %s ns, hold %s ns" \
  $verdict $level $mode [get_property [get_clocks core_clk] period] $corner [llength $ports] [dict get $worst setup] \
  [dict get $worst hold]]
puts $summary
if {[llength $faults]} {
  puts "differences over $limit ns (port, check, reference, this run):"
  puts [join [lrange $faults 0 19] \n]
  exit 1
}
