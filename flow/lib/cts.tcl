source flow/lib/common.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/spares.tcl

read_corners
read_db $results/placed.odb
read_sdc $::env(SDC_FUNC)
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)

# block-specific steps ahead of the trees
set block [ord::get_db_block]
if {[file exists $::env(BLOCK_DIR)/pre_cts.tcl]} {
  source $::env(BLOCK_DIR)/pre_cts.tcl
}

# scan chains
source $::env(BLOCK_DIR)/scan.tcl
legalize
estimate_parasitics -placement
repair_design

# clock trees
source $::env(BLOCK_DIR)/clock.tcl
run_hook cts
legalize

# Port budgets count from the mean clock arrival, so the constraints are read again over the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
propagate_clocks
estimate_parasitics -placement

# The shift paths from each flop to the next one's scan input are timed for hold with the scan enable free.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
legalize
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
check_spare_clusters

save_stage cts
