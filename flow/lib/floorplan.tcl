source flow/lib/common.tcl

read_kit
read_libraries slow
read_verilog $results/synth.v
link_design $block_name
read_sdc $::env(SDC_FUNC)
source $::env(WIRE_RC)

source $::env(BLOCK_DIR)/floorplan.tcl
source $::env(BLOCK_DIR)/pdn.tcl

source flow/lib/report_cells.tcl
report_cells $reports/floorplan_cells.txt
save_stage floorplan
