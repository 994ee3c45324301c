source flow/lib/common.tcl

read_libraries slow
read_db $results/$::env(STAGE).odb
read_sdc $::env(SDC_FUNC)
source $::env(WIRE_RC)

# signals stay below the supply-only layers
set_routing_layers -signal $signal_layers
global_route -verbose -allow_congestion -congestion_report_file $reports/$::env(STAGE)_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
