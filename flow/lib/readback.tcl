set block_name $::env(BLOCK)
set mode $::env(MODE)
set corner $::env(CORNER)

# views as the level above reads them
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(VIEW_LEF)
foreach lib $::env(LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_liberty $::env(VIEW_LIB)

# wrapper: one instance of the block, every signal port straight through
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
  error "$::env(VIEW_LEF) holds no macro $block_name"
}
set ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  set base $name
  set index ""
  regexp {^(.+)\[(\d+)\]$} $name -> base index
  if {[dict exists $ports $base]} {
    lassign [dict get $ports $base] direction low high
    dict set ports $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
  } else {
    dict set ports $base [list $direction $index $index]
  }
}
set wrapper_name ${block_name}_wrapper
set declarations {}
set connections {}
dict for {base port} [lsort -dictionary -stride 2 -index 0 $ports] {
  lassign $port direction low high
  set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
# The read-backs of a level share one wrapper and may run side by side, so each writes its own copy and renames it.
set wrapper [open $::env(WRAPPER).[pid] w]
puts $wrapper "module $wrapper_name ([join [dict keys $ports] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $block_name u_$block_name (\n[join $connections ,\n]\n  );"
puts $wrapper "endmodule"
close $wrapper
file rename -force $::env(WRAPPER).[pid] $::env(WRAPPER)
read_verilog $::env(WRAPPER)
link_design $wrapper_name

# clock arrivals at the reference pins, from the hand-off
set shifts {}
set file [open $::env(ARRIVALS)]
foreach line [split [read $file] \n] {
  if {[string match #* $line] || [llength $line] != 6} continue
  lassign $line line_mode line_corner clock early late pin
  if {$line_mode eq $mode && $line_corner eq $corner} {
    dict set shifts $pin [list $early $late]
  }
}
close $file
if {![dict size $shifts]} {
  error "$::env(ARRIVALS) has no arrivals for $mode at the $corner corner"
}

# budgets from the clock at the wrapper's pin
# The Liberty view carries the block's clock latency, so a budget that counts from a reference pin inside the block
# counts here from the clock pin, moved by that pin's arrival: the late one for an input's -max and an output's -min
# check, the early one for the others.
rename set_input_delay block_set_input_delay
rename set_output_delay block_set_output_delay
proc shifted_budget {direction arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [uplevel #0 [list block_set_${direction}_delay {*}$arguments]]
  }
  set pin [lindex $arguments $at+1]
  set arguments [lreplace $arguments $at $at+1]
  if {![dict exists $::shifts $pin]} {
    error "no clock arrival recorded for the reference pin $pin"
  }
  lassign [dict get $::shifts $pin] early late
  set sides [lmap side {-max -min} {expr {$side in $arguments ? $side : [continue]}}]
  if {[llength $sides] != 1} {
    error "set_${direction}_delay with a reference pin needs one of -max and -min: $arguments"
  }
  set position -1
  for {set word 0} {$word < [llength $arguments]} {incr word} {
    set value [lindex $arguments $word]
    if {$value eq "-clock"} {
      incr word
    } elseif {![regexp {^-[a-z_]+$} $value]} {
      set position $word
      break
    }
  }
  set shift [dict get {input-max late input-min early output-max early output-min late} $direction$sides]
  set delay [expr {[lindex $arguments $position] + ($direction eq "input" ? 1 : -1) * [set $shift]}]
  uplevel #0 [list block_set_${direction}_delay {*}[lreplace $arguments $position $position $delay]]
}
proc set_input_delay {args} {
  shifted_budget input $args
}
proc set_output_delay {args} {
  shifted_budget output $args
}

# hand-off constraints
# Commands that name cells or pins inside the block, and those that use what they found, have nothing to act on in
# the wrapper, so they are left out and listed.
set file [open $::env(SDC)]
set text [read $file]
close $file
set command ""
set inner_variables {}
set left_out {}
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  set body [string trim $command]
  set command ""
  if {$body eq "" || [string match #* $body]} continue
  set inner [regexp {get_cells|get_pins|get_nets|all_registers} $body]
  foreach variable $inner_variables {
    if {[regexp "\\\$$variable\\M" $body]} {
      set inner 1
    }
  }
  if {$inner} {
    if {[regexp {^set\s+(\w+)} $body -> variable]} {
      lappend inner_variables $variable
    }
    lappend left_out [lindex [split $body \n] 0]
    continue
  }
  uplevel #0 $body
}
puts "read-back: left out [llength $left_out] commands on the block's inside:\n  [join $left_out "\n  "]"

# The views' clock tree groups add the block's latency only to a propagated clock.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
write_sdc $::env(READBACK_SDC)

# worst slack of every port, then of each group against the flat run
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.4f $value]
}

set slacks {}
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  set object [get_ports $port]
  dict set slacks $port [list [slack_text [get_property $object slack_max]] [slack_text [get_property $object slack_min]]]
}
set table [open $::env(PORT_SLACK) w]
dict for {port pair} $slacks {
  puts $table "$port [join $pair { }]"
}
close $table

set flat {}
set file [open $::env(FLAT_SLACK)]
foreach line [split [string trim [read $file]] \n] {
  dict set flat [lindex $line 0] [lrange $line 1 2]
}
close $file

proc worst {values} {
  set numbers [lsearch -all -inline -not -exact $values inf]
  if {![llength $numbers]} {
    return inf
  }
  return [format %.4f [tcl::mathfunc::min {*}$numbers]]
}

proc gap {flat view} {
  if {"inf" in [list $flat $view]} {
    return [expr {$flat eq $view ? "-" : "one-side"}]
  }
  return [format %+.4f [expr {$view - $flat}]]
}

# The views are written from one mode's constraints. In that mode a group that one run alone times is a fault, in
# the other it is what the views leave out.
set groups $::env(READBACK_GROUPS)
set grouped {}
set rows {}
set faults {}
dict for {group patterns} $groups {
  set members {}
  dict for {port pair} $slacks {
    if {$port in $grouped} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend members $port
        lappend grouped $port
        break
      }
    }
  }
  if {![llength $members]} {
    lappend faults "group $group matches no port"
    continue
  }
  set missing [lmap port $members {expr {[dict exists $flat $port] ? [continue] : $port}}]
  if {[llength $missing]} {
    lappend faults "ports of $group missing in the flat run: [join $missing { }]"
    continue
  }
  set row [list $block_name $mode $corner $group]
  foreach check {setup hold} index {0 1} {
    set before [worst [lmap port $members {lindex [dict get $flat $port] $index}]]
    set after [worst [lmap port $members {lindex [dict get $slacks $port] $index}]]
    set difference [gap $before $after]
    if {$difference eq "one-side" && $mode eq $::env(VIEW_MODE)} {
      lappend faults "$group $check is timed in one run only: flat $before, views $after"
    }
    lappend row $before $after $difference
  }
  lappend rows $row
}

set report [open $::env(READBACK_TABLE) w]
foreach row $rows {
  puts $report [format "%-11s %-5s %-5s %-12s %9s %9s %8s %9s %9s %8s" {*}$row]
}
close $report
puts [join [lmap row $rows {format "%-11s %-5s %-5s %-12s %9s %9s %8s %9s %9s %8s" {*}$row}] \n]
if {[llength $faults]} {
  puts [join $faults \n]
  exit 1
}
