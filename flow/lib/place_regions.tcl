source flow/lib/common.tcl

# Each cell without a group joins the region whose box holds it, or the nearest one, so that the detailed placer
# finds it a row. Cells that repairs add have no group.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set best ""
    set best_distance ""
    foreach entry $boxes {
      lassign $entry group x0 y0 x1 y1
      set dx [expr {max(0, $x0 - $x, $x - $x1)}]
      set dy [expr {max(0, $y0 - $y, $y - $y1)}]
      set distance [expr {$dx + $dy}]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $best addInst $inst
      incr joined
    }
  }
  puts "regions: $joined added cells joined"
}

read_libraries slow
read_db $results/floorplan.odb
read_sdc $::env(SDC_FUNC)
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers

# global placement
# The floorplan has swapped in the scan flops and put every cell in a region, whose boxes the placer holds it to.
# The placer adds no cells here, because they would belong to no region.
run_hook place
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
estimate_parasitics -placement

# Sign-off wants a buffer between every switching port and the logic.
buffer_ports -inputs -outputs

# design rules and legal places
repair_design
join_regions
detailed_placement

# setup timing
# Repair for setup here, because the logic of a band spans it end to end: design rule repair alone leaves the long
# nets of few drivers and many loads with deep buffer trees.
estimate_parasitics -placement
repair_timing -setup
join_regions
detailed_placement
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
report_worst_slack -max
report_tns

save_stage placed
