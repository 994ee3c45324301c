# CHECK_STAGE is floorplan, for the outline and the starting utilization, place, for placed cells, scan flops and
# spare clusters, or cts, which adds the spare flops' clock leaves.
if {$::env(CHECK_STAGE) ni {floorplan place cts}} {
  error "check: unknown stage $::env(CHECK_STAGE)"
}
source flow/lib/check_spares.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# targets
# the core of release 1.0, which sized the outline at 52% utilization; a smaller netlist starts below that
set target_core {1119.36 895.86}
set target_utilization 0.52
set least_keepout 10.0
set pin_layer Metal4
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set strap_layers {Metal5 TopMetal1}
set supply_pin_layer TopMetal1
set clock_port core_clk
set clock_window 0.1
set scan_enable scan_en
set scan_chains 2

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc verdict {name ok detail} {
  if {$ok} {
    puts "CHECK $name: ok, $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]

# macros along the core edges
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 3}] "[llength $macros] macros"

# legal macros: inside the core, on the manufacturing grid, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set overlaps {}
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend overlaps [$other getName]
    }
  }
  verdict "macro_legal [$inst getName]" [expr {$inside && $on_grid && ![llength $overlaps]}] \
    "inside core $inside, on grid $on_grid, overlaps [llength $overlaps]"
}

set edge_of {}
set faces_of {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set upright [expr {$height > $width}]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  }
  set dx [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] - ([$box xMin] + $width / 2.0)) / $width}]
  set dy [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] - ([$box yMin] + $height / 2.0)) / $height}]
  if {abs($dx) > abs($dy)} {
    set faces [expr {$dx > 0 ? "east" : "west"}]
  } else {
    set faces [expr {$dy > 0 ? "north" : "south"}]
  }

  if {$upright && [$box xMin] == [$core xMin]} {
    set edge west
    set wanted east
  } elseif {$upright && [$box xMax] == [$core xMax]} {
    set edge east
    set wanted west
  } elseif {!$upright && [$box yMin] == [$core yMin]} {
    set edge south
    set wanted north
  } else {
    set edge none
    set wanted none
  }
  dict set edge_of $edge $inst
  dict set faces_of $inst $faces
  verdict "macro_edge $name" [expr {$edge ne "none"}] "on the $edge edge, [expr {$upright ? "upright" : "flat"}], [$inst getOrient]"
  verdict "macro_pins $name" [expr {$faces eq $wanted}] "pins face $faces"
  verdict "macro_fixed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

  # keep-out on every side that faces the core
  set keepout 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne $inst} continue
    set area [$blockage getBBox]
    set margins {}
    if {[$box xMin] > [$core xMin]} { lappend margins [um [expr {[$box xMin] - [$area xMin]}]] }
    if {[$box xMax] < [$core xMax]} { lappend margins [um [expr {[$area xMax] - [$box xMax]}]] }
    if {[$box yMin] > [$core yMin]} { lappend margins [um [expr {[$box yMin] - [$area yMin]}]] }
    if {[$box yMax] < [$core yMax]} { lappend margins [um [expr {[$area yMax] - [$box yMax]}]] }
    set keepout [expr {max($keepout, [tcl::mathfunc::min {*}$margins])}]
  }
  verdict "macro_keepout $name" [expr {$keepout >= $least_keepout}] [format "%.1f um on the sides that face the core" $keepout]
}
verdict macro_sides [expr {[dict exists $edge_of west] && [dict exists $edge_of east] && [dict exists $edge_of south]}] \
  "west, east and south: [lsort [dict keys $edge_of]]"
if {[dict exists $edge_of south] && [dict exists $edge_of west] && [dict exists $edge_of east]} {
  set south_box [[dict get $edge_of south] getBBox]
  set between [expr {[$south_box xMin] >= [[[dict get $edge_of west] getBBox] xMax] \
    && [$south_box xMax] <= [[[dict get $edge_of east] getBBox] xMin]}]
  verdict macro_between $between "south macro between the upright ones"
  set gap_west [$south_box xMax]
  set gap_east [[[dict get $edge_of east] getBBox] xMin]
} else {
  set gap_west [$core xMin]
  set gap_east [$core xMax]
}

# pins
set misplaced {}
set clock_x ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layers [lsort -unique [lmap bpin [$bterm getBPins] {
    lsort -unique [lmap shape [$bpin getBoxes] {[$shape getTechLayer] getName}]
  }]]
  if {$layers ne $pin_layer} {
    lappend misplaced "$name on $layers"
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[$box yMax] != [$die yMax]} {
      lappend misplaced "$name off the north edge"
    }
  } elseif {[$box yMin] != [$die yMin] || [$box xMin] < $gap_west || [$box xMax] > $gap_east} {
    lappend misplaced "$name outside the gap on the south edge"
  }
  if {$name eq $clock_port} {
    set clock_x [um [$box xCenter]]
  }
}
verdict pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : "inputs north, outputs south beside the south macro, on $pin_layer"}]
set middle [um [$die xCenter]]
verdict clock_pin [expr {$clock_x ne "" && abs($clock_x - $middle) <= $clock_window * [um [$die dx]]}] \
  "$clock_port at x $clock_x, middle $middle"

# the flow's own settings
interp create settings
settings eval [list source $::env(CHECK_SETUP)]
set core_setting [settings eval {set core_size}]
verdict setting_outline [expr {$core_setting eq $target_core}] "core $core_setting"
lassign [split [settings eval {set signal_layers}] -] lowest highest
set within [expr {$lowest in $signal_layers && $highest eq [lindex $signal_layers end]}]
verdict setting_layers $within "signals routed on $lowest to $highest"

# layers
set wrong {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
      lappend wrong [$net getName]
      break
    }
  }
}
verdict signal_layers [expr {![llength $wrong]}] "signal wires on [join $signal_layers {, }] [lrange $wrong 0 3]"

set connected {}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    verdict "grid $supply" 0 "no net"
    continue
  }
  set layers {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      lappend vias [list [[$via getBottomLayer] getName] $shape]
    }
  }
  set straps [lsort [dict keys $layers]]
  set ok [expr {[lsort [concat Metal1 $strap_layers]] eq $straps}]
  verdict "grid_layers $supply" $ok "rails and straps on [join $straps {, }]"

  set pins {}
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach shape [$bpin getBoxes] {
      dict set pins [[$shape getTechLayer] getName] 1
    }
  }
  verdict "grid_pins $supply" [expr {[dict keys $pins] eq $supply_pin_layer}] "supply pins on [dict keys $pins]"

  # every stripe of a macro's supply pins needs a via of its net
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      set shapes 0
      set reached 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer pin_box
        incr shapes
        foreach landing $vias {
          lassign $landing bottom via
          if {$bottom eq [$layer getName] && [$via xMin] < [$pin_box xMax] && [$via xMax] > [$pin_box xMin] \
            && [$via yMin] < [$pin_box yMax] && [$via yMax] > [$pin_box yMin]} {
            incr reached
            break
          }
        }
      }
      verdict "macro_supply [$inst getName]/[[$iterm getMTerm] getName]" [expr {$reached == $shapes}] \
        "$reached of $shapes stripes reached by vias of $supply"
    }
  }
}

# utilization and placement
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
if {$::env(CHECK_STAGE) eq "floorplan"} {
  set outline [list [format %.2f [um [$core dx]]] [format %.2f [um [$core dy]]]]
  verdict outline [expr {$outline eq $target_core}] "core [join $outline { x }] um"
  verdict utilization [expr {$utilization <= $target_utilization}] \
    [format "%.1f%% of the core, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  verdict placed [expr {$unplaced == 0}] "$unplaced cells unplaced, utilization [format %.1f%% [expr {100 * $utilization}]]"

  # scan flops, each enabled from scan_en through buffers and pairs of inverters
  set plain {}
  set stray {}
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master] && ![regexp {^spare_\d+_flop$} [$inst getName]]} {
      lappend plain [$inst getName]
    }
    if {![regexp {^sg13g2_sdf} $master]} continue
    incr flops
    set net [[$inst findITerm SCE] getNet]
    set inversions 0
    while {$net ne "NULL" && [$net getBTerms] eq ""} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
        set net "NULL"
        break
      }
      incr inversions [expr {$kind eq "inv"}]
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne $scan_enable || $inversions % 2} {
      lappend stray [$inst getName]
    }
  }
  verdict scan_flops [expr {![llength $plain]}] "$flops scan flops, [llength $plain] plain [lrange $plain 0 3]"
  verdict scan_enable [expr {![llength $stray]}] "[llength $stray] scan flops not on $scan_enable [lrange $stray 0 3]"
  set ports [llength [$block getBTerms]]
  set chain_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_[io]*}]]
  verdict scan_ports [expr {$chain_ports == 2 * $scan_chains}] "$chain_ports scan ports for $scan_chains chains"

  # Spares keep out of the strip in front of each history macro's pin edge, as deep as the setting.
  set strip_macros [settings eval {set spare_strip_macros}]
  set depth [expr {round([settings eval {set spare_strip_depth}] * $units)}]
  set strips {}
  foreach inst $macros {
    if {![string match $strip_macros [$inst getName]]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch [dict get $faces_of $inst] {
      east {lappend strips [list $x1 $y0 [expr {$x1 + $depth}] $y1]}
      west {lappend strips [list [expr {$x0 - $depth}] $y0 $x0 $y1]}
      north {lappend strips [list $x0 $y1 $x1 [expr {$y1 + $depth}]]}
      south {lappend strips [list $x0 [expr {$y0 - $depth}] $x1 $y0]}
    }
  }
  check_spares $strips "[llength $strips] history macro pin strips" $clock_port
}

puts "CHECK summary: $failures failed"
if {$failures} {
  exit 1
}
