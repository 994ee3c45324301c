source flow/lib/common.tcl

# hold repair in a second mode, whose constraints the stage's own session did not read
read_corners
read_db $results/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $::env(MODE)])
propagate_clocks
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
estimate_parasitics -placement
set_hold_margins $mode_hold_margin $::env(SDC_[string toupper $::env(MODE)])
repair_hold_timing -hold_margin $mode_hold_margin
legalize
check_placement -verbose
report_worst_slack -min
save_stage $::env(STAGE)
