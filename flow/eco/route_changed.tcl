source flow/lib/common.tcl

# The router moves any wire in its way, whatever the wire's type or dont_touch, so every wire that the change does
# not touch is held as special wiring here, which the router leaves as it is and routes around. This scratch session
# reads the DEF, since the special shapes are built from each net's wire and the session's result is only the
# routing of the changed nets, which flow/eco/splice_routes.py copies into the edited DEF.
read_kit
read_def $results/edited.def
set block [ord::get_db_block]

set changed {}
set file [open $results/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# held wires as special wiring
set held 0
set shapes 0
set walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held $held nets as special wiring, $shapes shapes"

set unrouted {}
dict for {name _} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL changed net $name missing from the edited DEF"
    exit 1
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
puts "routing [llength $unrouted] nets: [lsort $unrouted]"

# the changed nets, below TopMetal1, which carries the grid's straps
set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/eco_route_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# The held shapes have done their work. Some are odd in width as special wires, which DEF cannot hold, so they go
# before the DEF with the new routes is written.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $results/routed_changed.def
