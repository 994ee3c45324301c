source flow/lib/common.tcl
source flow/lib/macro_captures.tcl
source flow/lib/scan_swap.tcl
source flow/lib/spares.tcl
source flow/lib/ties.tcl
source flow/lib/fanout_tree.tcl

read_libraries slow
read_db $results/floorplan.odb
read_sdc $::env(SDC_FUNC)
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)

# scan flops
scan_swap scan_en
global_connect

# Synthesis buffered its high-fanout nets without places; the buffers go, and the design rule repair after global
# placement buffers those nets again by where their loads lie.
remove_synthesized_buffers
global_connect

# global placement
# Timing drives the placement, but the placer's own repair passes are left out (keep_resize_below_overflow 0): they
# buffered the tie nets and every net over the fanout limit for timing as well (2,627 buffers in release 1.4's lane),
# where the design rule repair below buffers for the limits alone and setup repair after the tree for timing.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
estimate_parasitics -placement

# SRAM read captures at the macro pins
if {[info exists macro_capture_places]} {
  place_macro_captures $macro_capture_places $macro_halo
}

# spare cells
# They come in after global placement, fixed, so that the legalizer makes room around them, and after the scan swap,
# so that the flop stays off the chains.
spare_clusters $clock_port

# Sign-off wants a buffer between every switching port and the logic.
buffer_ports -inputs -outputs

# planned trees for nets that case analysis holds in every mode, where a block names them
if {[info exists constant_net_trees]} {
  foreach {net fanout distances cells prefix} $constant_net_trees {
    fanout_tree $net $fanout $distances $cells $prefix
  }
}

# design rules and legal places
# The repair gives ties a cell for each pin or two; they are shared again after it, one tie for up to the library's
# fanout of pins that lie close together.
repair_design
share_ties $tie_fanout $tie_distance $tie_keep
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
report_worst_slack -max
report_tns
check_spare_clusters

save_stage placed
