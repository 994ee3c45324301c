source flow/lib/common.tcl

if {$::env(VIEW) eq "lef"} {
  read_db $results/final.odb

  # The block routes signals on every layer up to its top one, so the view closes them over the whole die.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    if {[$layer getName] eq [lindex [split $signal_layers -] end]} break
  }
  write_abstract_lef -bloat_occupied_layers $results/$block_name.lef
} else {
  read_libraries $::env(VIEW)
  read_db $results/final.odb
  set ::clock_tree_built 1
  read_sdc $results/views.sdc
  propagate_clocks
  read_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$results/final.spef"}]
  write_timing_model -library_name ${block_name}_$::env(VIEW) $results/${block_name}_$::env(VIEW).lib
}
