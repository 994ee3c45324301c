source flow/lib/common.tcl

# Area and power recovery on the clocked placement, a stage of its own: cells on paths with setup slack beyond
# $recover_setup_margin are made smaller, which sign-off's setup target keeps in hand after the wires are routed, and
# func hold is repaired again to the stage's margin, since smaller cells are faster into some ends.
read_corners
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
propagate_clocks
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
estimate_parasitics -placement
report_design_area
report_worst_slack -max
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
legalize
estimate_parasitics -placement
set_hold_margins $hold_margin $::env(SDC_FUNC)
repair_timing -hold -hold_margin $hold_margin
legalize
check_placement -verbose
report_design_area
report_worst_slack -max
report_worst_slack -min
save_stage cts
