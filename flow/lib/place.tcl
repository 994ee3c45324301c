source flow/lib/common.tcl
source flow/lib/scan_swap.tcl
source flow/lib/spares.tcl

read_libraries slow
read_db $results/floorplan.odb
read_sdc $::env(SDC_FUNC)
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)

# scan flops
scan_swap scan_en
global_connect

# global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# spare cells
# They come in after global placement, fixed, so that the legalizer makes room around them, and after the scan swap,
# so that the flop stays off the chains.
spare_clusters $clock_port

# Sign-off wants a buffer between every switching port and the logic.
buffer_ports -inputs -outputs

# design rules and legal places
repair_design
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
report_worst_slack -max
report_tns
check_spare_clusters

save_stage placed
