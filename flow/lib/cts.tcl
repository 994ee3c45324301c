source flow/lib/common.tcl
source flow/lib/scan_stitch.tcl
source flow/lib/spares.tcl
source flow/lib/ties.tcl

read_corners
read_db $results/placed.odb
read_sdc $::env(SDC_FUNC)
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)
# delay cells for hold, where a block names them
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}

# block-specific steps ahead of the trees
set block [ord::get_db_block]
if {[file exists $::env(BLOCK_DIR)/pre_cts.tcl]} {
  source $::env(BLOCK_DIR)/pre_cts.tcl
}

# clock trees
source $::env(BLOCK_DIR)/clock.tcl
run_hook cts
legalize

# scan chains, stitched over the built tree so that a chain runs leaf by leaf (flow/lib/scan_stitch.tcl, scan_order)
set ::clock_tree_built 1
source $::env(BLOCK_DIR)/scan.tcl
legalize
estimate_parasitics -placement
repair_design
share_ties $tie_fanout $tie_distance $tie_keep
legalize

# Port budgets count from the mean clock arrival, so the constraints are read again over the built tree.
read_sdc $::env(SDC_FUNC)
propagate_clocks
estimate_parasitics -placement

# Func is repaired as the SDC holds it, scan_en and test_mode at 0; shift hold has a session of its own after this one
# (flow/lib/repair_hold.tcl).
set_hold_margins $hold_margin $::env(SDC_FUNC)
repair_timing -setup -setup_margin $setup_margin
repair_hold_timing -hold_margin $hold_margin
legalize
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
check_spare_clusters

save_stage cts
