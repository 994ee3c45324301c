source $::env(BLOCK_DIR)/reset_budget.tcl

# regions
# The band and unit regions keep the placer from spreading a band's logic over the lane row. Once the cells are
# placed they are released, because a cell that the trees or the repairs add belongs to no region, and the
# repairs find no row for it while every row of the bands is inside one.
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr released
}
puts "regions: $released released"
