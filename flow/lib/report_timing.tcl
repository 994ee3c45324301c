source flow/lib/common.tcl

read_libraries $::env(CORNER)
read_db $results/$::env(STAGE).odb
set clocked [expr {$::env(STAGE) ne "placed"}]
if {$clocked} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_[string toupper $::env(MODE)])
if {$clocked} {
  propagate_clocks
}
source $::env(WIRE_RC)
switch [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}] {
  placement {estimate_parasitics -placement}
  global_routing {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  extracted {read_spef $results/$::env(STAGE).spef}
}

# The Makefile stops the flow on the warning that this prints for an unconstrained endpoint.
check_setup -unconstrained_endpoints

set name $::env(STAGE)_$::env(MODE)_$::env(CORNER)
set worst [worst_slack -max]
set total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
set summary [open $reports/$name.summary w]
puts $summary [format "setup worst %.3f ns total %.3f ns" $worst $total]
puts $summary [format "hold worst %.3f ns total %.3f ns" $hold_worst $hold_total]
close $summary
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $reports/$name.paths
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/$name.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.drv
run_hook report_timing
