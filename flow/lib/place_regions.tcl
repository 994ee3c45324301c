source flow/lib/common.tcl
source flow/lib/macro_captures.tcl
source flow/lib/spares.tcl
source flow/lib/revision_code.tcl
source flow/lib/ties.tcl
source flow/lib/fanout_tree.tcl

read_libraries slow
read_db $results/floorplan.odb
read_sdc $::env(SDC_FUNC)
if {[file exists $::env(BLOCK_DIR)/reset_budget.tcl]} {
  source $::env(BLOCK_DIR)/reset_budget.tcl
}
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers

# Synthesis buffered its high-fanout nets without places; the buffers go, and the design rule repair after global
# placement buffers those nets again by where their loads lie.
remove_synthesized_buffers
global_connect

# global placement
# The floorplan has swapped in the scan flops and put every cell in a region, whose boxes the placer holds it to.
# The placer adds no cells here, because they would belong to no region.
run_hook place
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
estimate_parasitics -placement

# SRAM read captures at the macro pins
if {[info exists macro_capture_places]} {
  place_macro_captures $macro_capture_places $macro_halo
}

# spare cells
# Fixed and in no region, they stand in the bands as obstacles to the legalizer.
spare_clusters $core_clock_port

# revision code: its tie cell pairs side by side beside the registers that read them
if {[info exists revision_code_cells]} {
  place_revision_code $revision_code_cells $revision_code_readers
}

# Sign-off wants a buffer between every switching port and the logic.
buffer_ports -inputs -outputs

# planned trees: nets that case analysis holds in every mode, and the long nets of the bands
if {[info exists constant_net_trees]} {
  foreach {net fanout distances cells prefix} $constant_net_trees {
    fanout_tree $net $fanout $distances $cells $prefix
  }
}
if {[info exists long_net_plan]} {
  plan_long_nets {*}$long_net_plan
}

# design rules and legal places
# The repair gives ties a cell for each pin or two; they are shared again after it, one tie for up to the library's
# fanout of pins that lie close together, the macro's unused inputs among them.
repair_design
share_ties $tie_fanout $tie_distance $tie_keep
legalize

# setup timing
# Repair for setup here, because the logic of a band spans it end to end: design rule repair alone leaves the long
# nets of few drivers and many loads with deep buffer trees.
estimate_parasitics -placement
repair_timing -setup
legalize
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
report_worst_slack -max
report_tns
check_spare_clusters

save_stage placed
