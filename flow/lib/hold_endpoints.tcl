source flow/lib/common.tcl

# the flow's hold slack at every endpoint of one mode and corner, for the correlation with sign-off's
# STAGE odb, with the flow's extraction (PARASITICS=extracted) or its estimate on the placement; ENDPOINTS is the TSV.
read_libraries $::env(CORNER)
read_db $results/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $::env(MODE)])
propagate_clocks
source $::env(WIRE_RC)
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set out [open $::env(ENDPOINTS) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
  set pin [get_full_name [get_property $path endpoint]]
  puts $out [format "%s\t%.6f" $pin [get_property $path slack]]
  incr count
}
close $out
puts "endpoints: $count hold slacks written to $::env(ENDPOINTS)"
