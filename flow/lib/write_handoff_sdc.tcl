source flow/lib/flat_session.tcl

# the answer of at_mean_arrival for each clock the constraints pass to it
# A call may spell the clock with a loop variable (rx${port}_clk), so such a name stands for every clock it matches.
set source_file [open $sdc]
set text [read $source_file]
close $source_file
set calls [regexp -all -inline {\[at_mean_arrival\s+([^]\s]+)\]} $text]
if {![llength $calls]} {
  error "$sdc makes no at_mean_arrival call"
}
set clock_names [lsort -dictionary [lmap clock [all_clocks] {get_full_name $clock}]]
set resolved {}
foreach {call name} $calls {
  set pattern [regsub -all {\$(\{\w+\}|\w+)} $name *]
  set matched [lsearch -all -inline -glob $clock_names $pattern]
  if {![llength $matched]} {
    error "$sdc calls at_mean_arrival $name, which names no clock"
  }
  foreach clock $matched {
    if {![dict exists $resolved $clock]} {
      dict set resolved $clock [at_mean_arrival $clock]
    }
  }
}

# resolved words and the latency of each reference register
# Input budgets count from the late arrival at the reference pin for -max and from the early one for -min, output
# budgets the other way round. Both are kept for views that have no such pin.
set arrivals {}
set lines {}
foreach {clock words} $resolved {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    set pin_name -
    set early -
    set late -
    set plain [list -clock $clock]
  } else {
    set pin [lindex $words $at+1]
    set pin_name [get_full_name $pin]
    with_output_to_variable report {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
      error "no rising arrival of $clock at $pin_name:\n$report"
    }
    set plain [list -clock $clock -reference_pin $pin_name]
  }
  dict set arrivals $clock $plain
  lappend lines [format "%-6s %-5s %-10s %10s %10s  %s" $mode $corner $clock $early $late $pin_name]
}
set record [open $::env(HANDOFF_ARRIVALS) w]
puts $record [join $lines \n]
close $record
puts [join $lines \n]

# same constraints with the resolved words
# Every call must have the form [at_mean_arrival CLOCK], so that each can be put back as a lookup.
set procedure_source {\n[ \t]*source[ \t]+\S*signoff/sdc\.tcl[ \t]*\n}
set table "\n# the register nearest each clock's mean arrival on the routed $block_name, $corner corner\n"
dict for {clock plain} $arrivals {
  append table "set mean_arrival($clock) [list $plain]\n"
}
set found [regexp -all -indices -inline $procedure_source $text]
if {[llength $found] != 1} {
  error "$sdc does not source the sign-off command's SDC procedures on a line of its own, once"
}
set text [string replace $text {*}[lindex $found 0] $table]
regsub -all {\[at_mean_arrival\s+([^]\s]+)\]} $text {$mean_arrival(\1)} text
# The speed grade's variables are written in as numbers, so that the hand-off constraints stand alone at this grade.
regsub {foreach name \{[A-Z_ ]+\} \{\n[^\n]*info exists ::env[^\n]*\n\}\n} $text {} text
foreach name {CORE_PERIOD CORE_UNCERTAINTY RX_PERIOD RX_UNCERTAINTY} {
  if {[info exists ::env($name)]} {
    set text [string map [list "\$::env($name)" $::env($name)] $text]
  }
}
set commands [regsub -all -line {^\s*#.*$} $text {}]
if {[regexp {::env\(} $commands call]} {
  error "$sdc keeps a variable of the environment that the hand-off constraints cannot carry"
}
if {[regexp {at_mean_arrival|mean_clock_arrival|(^|\n|\[|;)\s*source\s} $commands call]} {
  error "$sdc keeps a call ($call) that the hand-off constraints cannot carry"
}
set out [open $::env(HANDOFF_SDC) w]
puts $out "# written by flow/lib/write_handoff_sdc.tcl from $sdc, $corner corner"
puts -nonewline $out $text
close $out
puts "wrote $::env(HANDOFF_SDC)"
