source flow/lib/common.tcl

# the ECO's top with the lane's views, on the sign-off extraction of one corner
read_libraries $::env(CORNER)
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
propagate_clocks
read_spef $::env(SPEF)

proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

set failures 0
foreach {port bit} {0 13 1 14} {
  set from [get_pins [escaped "u_remap_sequencer.rotation_port\[$port\]"]*/CLK]
  set to [get_pins [escaped "u_core_registers.bus_read_data\[$bit\]"]*/D]
  if {[llength $from] != 1 || [llength $to] != 1} {
    puts "FAIL rotation_port\[$port\] to bus_read_data\[$bit\]: [llength $from] start and [llength $to] end pins"
    incr failures
    continue
  }
  foreach delay {max min} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay]
    if {![llength $paths]} {
      puts "FAIL rotation_port\[$port\] to bus_read_data\[$bit\]: no $delay path"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    set slack [$path slack]
    puts [format "path rotation_port\[%d\] to bus_read_data\[%d\] %s %s: arrival %.3f ns, slack %.3f ns" $port $bit \
      $::env(CORNER) [expr {$delay eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [$path arrival]] [sta::time_sta_ui $slack]]
    if {$slack < 0} {
      incr failures
    }
  }
  report_checks -from $from -to $to -path_delay max -fields {slew cap input_pins} -digits 3 \
    > $reports/new_path_${bit}_$::env(CORNER).txt
}
puts [expr {$failures ? "FAIL new paths: $failures" : "PASS new paths: setup and hold met at the $::env(CORNER) corner"}]
exit [expr {$failures > 0}]
