source flow/lib/common.tcl
source flow/lib/spares.tcl
source flow/lib/ties.tcl

read_corners
read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
propagate_clocks
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)
# delay cells for hold, where a block names them
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}

# block-specific preparation, such as antenna diodes at a partition's pins
set block [ord::get_db_block]
if {[file exists $::env(BLOCK_DIR)/pre_route.tcl]} {
  source $::env(BLOCK_DIR)/pre_route.tcl
}

# The core clock's trunk and root nets route with twice each layer's spacing, so that no signal wire runs on the
# track beside them (specification, Clock routing). Nets that the tree builder gave its own rule keep it.
if {[info exists clock_ndr_nets]} {
  create_ndr -name CLOCK_TRUNK_NDR -spacing *2 -width *1
  set assigned 0
  foreach pattern $clock_ndr_nets {
    set matched 0
    foreach net [$block getNets] {
      if {![string match $pattern [$net getName]]} continue
      incr matched
      if {[$net getNonDefaultRule] ne "NULL"} continue
      assign_ndr -ndr CLOCK_TRUNK_NDR -net [$net getName]
      incr assigned
    }
    if {!$matched} {
      error "clock rule: $pattern matches no net"
    }
  }
  puts "clock rule: $assigned trunk and root nets given twice the spacing"
}

# global route
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental

# block-specific steps on global routes, such as the clock latency matching of the top
if {[file exists $::env(BLOCK_DIR)/post_global_route.tcl]} {
  source $::env(BLOCK_DIR)/post_global_route.tcl
}

# repair on global routes, func as the SDC holds it; shift hold is repaired in shift mode alone, after the tree and
# on the routed layout
set_hold_margins $hold_margin $::env(SDC_FUNC)
repair_timing -setup -setup_margin $setup_margin
repair_hold_timing -hold_margin $hold_margin
legalize
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
legalize
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# IHP's fill cells are clean under the router when they go in before it; decap cells are left out because they break M1.b.
filler_placement $filler_cells
global_connect

# detailed route
run_hook route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
check_spare_clusters
save_stage final

# parasitics for timing and the views, after the database is written
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
