# CHECK_STAGE is floorplan, for the starting utilization, place, for placed cells, register groups, scan flops and
# spare clusters, or cts, which adds the spare flops' clock leaves.
if {$::env(CHECK_STAGE) ni {floorplan place cts}} {
  error "check: unknown stage $::env(CHECK_STAGE)"
}
source flow/lib/check_spares.tcl
interp create settings
settings eval [list source $::env(CHECK_SETUP)]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# targets
set lane_master lane
set lane_count 4
set largest_channel 20.0
set target_utilization 0.52
set utilization_tolerance 0.01
set least_keepout 10.0
set bus_layers {Metal3 Metal5}
set bus_share 0.40
set edge_pin_layer Metal4
set side_pin_layer Metal3
set pin_pitch 2.88
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set supply_pin_layer TopMetal2
set scan_enable scan_en
# revision code cells stand at most this far from a register that reads them
set revision_reach 50.0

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

proc middle {box axis} {
  return [expr {([$box ${axis}Min] + [$box ${axis}Max]) / 2.0}]
}

proc inside {value low high} {
  return [expr {$value >= $low && $value <= $high}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# outline of release 1.0, which a later netlist keeps
set target_die {4574.88 1134.00}
set outline [list [format %.2f [um [$die dx]]] [format %.2f [um [$die dy]]]]
verdict outline [expr {$outline eq $target_die}] "die [join $outline { x }] um"

# blocks
set lanes {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes $inst
  } else {
    lappend macros $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
verdict lane_count [expr {[llength $lanes] == $lane_count}] "[llength $lanes] lanes"
verdict macro_count [expr {[llength $macros] == 1}] "[llength $macros] macros beside the lanes"

# lane row, west to east in name order
set row_y [[[lindex $lanes 0] getBBox] yMin]
set row_top [[[lindex $lanes 0] getBBox] yMax]
set previous ""
set channels {}
set misplaced {}
foreach inst $lanes {
  set box [$inst getBBox]
  if {[$box yMin] != $row_y || [$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misplaced "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
  if {$previous ne ""} {
    lappend channels [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
  }
  set previous $inst
}
verdict lane_row [expr {![llength $misplaced]}] "one row, R0 and fixed [lrange $misplaced 0 3]"
verdict lane_channels [expr {[tcl::mathfunc::min {*}$channels] >= 0 && [tcl::mathfunc::max {*}$channels] <= $largest_channel}] \
  "channels of [join [lmap width $channels {format %.2f $width}] {, }] um"
set row_ends [expr {[[[lindex $lanes 0] getBBox] xMin] == [$core xMin] && [[[lindex $lanes end] getBBox] xMax] <= [$core xMax]}]
verdict lane_length $row_ends "the lane row spans the core, [um [$core dx]] um"

# bands
set south_band [list [$core yMin] $row_y]
set north_band [list [[[lindex $lanes 0] getBBox] yMax] [$core yMax]]
set south_height [um [expr {$row_y - [$core yMin]}]]
set north_height [um [expr {[$core yMax] - $row_top}]]

set bus_bits 0
foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    incr bus_bits [llength $lanes]
  }
}
set tracks 0
foreach layer $bus_layers {
  set tracks [expr {$tracks + int($south_height / [um [[[ord::get_db_tech] findLayer $layer] getPitch]])}]
}
verdict south_tracks [expr {$bus_bits <= $bus_share * $tracks}] \
  [format "%d lane output bits on %d tracks of %s, %.0f%%" $bus_bits $tracks [join $bus_layers { and }] [expr {100.0 * $bus_bits / $tracks}]]

# cells of each band, by where they stand once placed and by their region before
# Scan flops count at the size of their plain twins, which the starting utilization was set for.
set band_area(north) 0.0
set band_area(south) 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock] && [$master getName] eq $lane_master} continue
  if {[regexp {^sg13g2_s(df\w+)$} [$master getName] -> plain] && [[ord::get_db] findMaster sg13g2_$plain] ne "NULL"} {
    set master [[ord::get_db] findMaster sg13g2_$plain]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$::env(CHECK_STAGE) eq "floorplan"} {
    set group [$inst getGroup]
    set band [expr {$group ne "NULL" && [$group getName] eq "south_band" ? "south" : "north"}]
  } else {
    set band [expr {[middle [$inst getBBox] y] >= $row_y ? "north" : "south"}]
  }
  set band_area($band) [expr {$band_area($band) + $area}]
}
set north_utilization [expr {$band_area(north) / ([um [$core dx]] * $north_height)}]
set south_utilization [expr {$band_area(south) / ([um [$core dx]] * $south_height)}]
# The bands keep release 1.0's heights, which its netlist filled to the starting utilization, so a smaller netlist
# starts below it.
if {$::env(CHECK_STAGE) eq "floorplan"} {
  verdict north_utilization [expr {$north_utilization <= $target_utilization + $utilization_tolerance}] \
    [format "%.1f%% of a %.2f um band, coefficient macro included" [expr {100 * $north_utilization}] $north_height]
}
verdict south_utilization [expr {$south_utilization <= $target_utilization + $utilization_tolerance}] \
  [format "%.1f%% of a %.2f um band" [expr {100 * $south_utilization}] $south_height]

# coefficient macro: north core edge, centred on the strip, pins facing the logic
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  }
  set faces [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] < [middle $box y] ? "south" : "north"}]
  set offset [um [expr {[middle $box x] - [middle $core x]}]]
  verdict "macro_edge $name" [expr {[$box yMax] == [$core yMax]}] "top at [um [$box yMax]], core top at [um [$core yMax]]"
  verdict "macro_centre $name" [expr {abs($offset) <= 1.0}] [format "%.2f um from the middle of the strip" $offset]
  verdict "macro_pins $name" [expr {$faces eq "south"}] "pins face $faces"
  verdict "macro_fixed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

  set keepout 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne $inst} continue
    set area [$blockage getBBox]
    set margins [list [um [expr {[$box xMin] - [$area xMin]}]] [um [expr {[$area xMax] - [$box xMax]}]] \
      [um [expr {[$box yMin] - [$area yMin]}]]]
    set keepout [expr {max($keepout, [tcl::mathfunc::min {*}$margins])}]
  }
  verdict "macro_keepout $name" [expr {$keepout >= $least_keepout}] [format "%.1f um on the sides that face the core" $keepout]
}

# pins
proc port_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  return [$bterm getBBox]
}

proc pin_layers {bterm} {
  return [lsort -unique [lmap bpin [$bterm getBPins] {
    lsort -unique [lmap shape [$bpin getBoxes] {[$shape getTechLayer] getName}]
  }]]
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [middle $box x]
  set y [middle $box y]
  if {[regexp {^(?:beam|rx)(\d)_} $name -> port]} {
    set lane [[lindex $lanes $port] getBBox]
    set ok [expr {[$box yMax] == [$die yMax] && [inside $x [$lane xMin] [$lane xMax]]}]
    set layer $edge_pin_layer
  } elseif {[regexp {^chan(\d)_} $name -> port]} {
    set lane [[lindex $lanes $port] getBBox]
    set ok [expr {[$box yMin] == [$die yMin] && [inside $x [$lane xMin] [$lane xMax]]}]
    set layer $edge_pin_layer
  } elseif {[regexp {^(test_mode|scan_)} $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && [inside $y {*}$south_band]}]
    set layer $side_pin_layer
  } else {
    set ok [expr {[$box xMin] == [$die xMin] && [inside $y {*}$north_band]}]
    set layer $side_pin_layer
  }
  if {!$ok || [pin_layers $bterm] ne $layer} {
    lappend misplaced "$name at [um $x] [um $y] on [pin_layers $bterm]"
  }
}
verdict pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : \
  "beam pins north over lanes 0 to 2, stream pins south under them, the rest west at their band"}]

# Each rx clock stands in the middle of its beam group.
foreach port {0 1 2} {
  set xs [lmap bterm [$block getBTerms] {
    if {![string match "beam${port}_*" [$bterm getName]]} continue
    middle [$bterm getBBox] x
  }]
  set clock [port_box rx${port}_clk]
  set group_middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set ok [expr {$clock ne "" && abs([middle $clock x] - $group_middle) <= 2 * $pin_pitch * $units}]
  verdict "beam_clock $port" $ok "rx${port}_clk in the middle of its beam pins"
}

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

# grid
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
      lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $shape]
    }
  }
  set straps [lsort [dict keys $layers]]
  verdict "grid_layers $supply" [expr {$straps eq [lsort $grid_layers]}] "rails and straps on [join $straps {, }]"

  set pins {}
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach shape [$bpin getBoxes] {
      dict set pins [[$shape getTechLayer] getName] 1
    }
  }
  verdict "grid_pins $supply" [expr {[dict keys $pins] eq $supply_pin_layer}] "supply pins on [dict keys $pins]"

  # Every shape of every block supply pin needs a via of its net, from below for a macro and from above for a lane.
  foreach inst [concat $lanes $macros] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      set shapes 0
      set reached 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer pin_box
        incr shapes
        foreach landing $vias {
          lassign $landing bottom top via
          if {[$layer getName] ni [list $bottom $top]} continue
          if {[$via xMin] < [$pin_box xMax] && [$via xMax] > [$pin_box xMin] && [$via yMin] < [$pin_box yMax] && [$via yMax] > [$pin_box yMin]} {
            incr reached
            break
          }
        }
      }
      verdict "block_supply [$inst getName]/[[$iterm getMTerm] getName]" [expr {$shapes > 0 && $reached == $shapes}] \
        "$reached of $shapes shapes reached by vias of $supply"
    }
  }
}

if {$::env(CHECK_STAGE) in {place cts}} {
  verdict placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

  # Register groups stand where the floorplan puts them: each band's own, each port's and lane's under its pins,
  # the register file at the west end and the shadow compare in the middle.
  proc span {first {last ""}} {
    if {$last eq ""} {
      set last $first
    }
    return [list [[[lindex $::lanes $first] getBBox] xMin] [[[lindex $::lanes $last] getBBox] xMax]]
  }

  proc group_of {name} {
    set coefficient_bits 48
    if {[regexp {^g_port\[(\d)\]\.u_elastic_buffer\.} $name -> port]} {
      return [list "elastic buffer $port" north [span $port]]
    } elseif {[regexp {^lane_coef_data\[(\d+)\]} $name -> bit]} {
      set lane [expr {$bit / $coefficient_bits}]
      return [list "lane entry $lane" north [span $lane]]
    } elseif {[regexp {^lane_coef_half\[(\d)\]} $name -> lane]} {
      return [list "lane entry $lane" north [span $lane]]
    } elseif {[regexp {^u_(apb_slave|core_registers)\.} $name]} {
      return [list "register file" north [span 0]]
    } elseif {[regexp {^u_remap_sequencer\.} $name]} {
      return [list "shadow compare" south [span 1 2]]
    } elseif {[regexp {^u_output_switch\.} $name]} {
      return [list "output switch" south [span 0 end]]
    }
    return ""
  }

  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set group [group_of [string map {\\ ""} [$inst getName]]]
    if {$group eq ""} continue
    lassign $group label band xs
    set box [$inst getBBox]
    if {![dict exists $groups $label]} {
      dict set groups $label [dict create band $band xs $xs count 0 outside 0 x_sum 0.0]
    }
    dict with groups $label {
      incr count
      incr outside [expr {![inside [middle $box y] {*}[set ::${band}_band]]}]
      set x_sum [expr {$x_sum + [middle $box x]}]
    }
  }
  foreach label [lsort -dictionary [dict keys $groups]] {
    dict with groups $label {
      set x [expr {$x_sum / $count}]
      verdict "group $label" [expr {!$outside && [inside $x {*}$xs]}] \
        [format "%d registers, %d outside the %s band, centre at x %.0f um" $count $outside $band [um $x]]
    }
  }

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

  # Spares keep out of the channels between neighbouring lanes.
  set lane_channels {}
  foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
    lappend lane_channels [list [[$west getBBox] xMax] $row_y [[$east getBBox] xMin] $row_top]
  }

  # Spares keep out of the strip in front of the coefficient macro's pin edge, as deep as the setting; the edge is
  # the one that the pins' centre lies nearest.
  set strip_macros [settings eval {set spare_strip_macros}]
  set depth [expr {round([settings eval {set spare_strip_depth}] * $units)}]
  set strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $strip_macros [$inst getName]]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr pins
    }
    set dx [expr {($sum_x / $pins - ($x0 + $x1) / 2.0) / ($x1 - $x0)}]
    set dy [expr {($sum_y / $pins - ($y0 + $y1) / 2.0) / ($y1 - $y0)}]
    if {abs($dx) > abs($dy)} {
      lappend strips [expr {$dx > 0 ? [list $x1 $y0 [expr {$x1 + $depth}] $y1] : [list [expr {$x0 - $depth}] $y0 $x0 $y1]}]
    } else {
      lappend strips [expr {$dy > 0 ? [list $x0 $y1 $x1 [expr {$y1 + $depth}]] : [list $x0 [expr {$y0 - $depth}] $x1 $y0]}]
    }
  }
  verdict spare_strip_macros [expr {[llength $strips] > 0}] "[llength $strips] macros matching $strip_macros"
  check_spares [concat $lane_channels $strips] "[llength $lane_channels] lane channels and the coefficient macro's pin strip" \
    [settings eval {set core_clock_port}]

  # Revision code: the two cells of each bit's pair abut in one row, and the pairs stand beside the registers that
  # read them, so that a metal-only change moves a bit with a short wire.
  set revision_prefix [settings eval {set revision_code_cells}]
  set revision_readers [settings eval {set revision_code_readers}]
  set pairs [dict create]
  set reader_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $revision_prefix. $name] == 0 && [regexp {g_bit\\?\[(\d+)\\?\]\.u_(hi|lo)$} $name -> bit side]} {
      dict set pairs $bit $side $inst
    } elseif {[string match $revision_readers $name]} {
      lappend reader_boxes [$inst getBBox]
    }
  }
  set apart {}
  set farthest 0.0
  for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $pairs $bit hi] || ![dict exists $pairs $bit lo]} {
      lappend apart "bit $bit missing"
      continue
    }
    set hi [[dict get $pairs $bit hi] getBBox]
    set lo [[dict get $pairs $bit lo] getBBox]
    if {[$hi yMin] != [$lo yMin] || ([$hi xMax] != [$lo xMin] && [$lo xMax] != [$hi xMin])} {
      lappend apart "bit $bit"
    }
    foreach box [list $hi $lo] {
      set nearest ""
      foreach reader $reader_boxes {
        set dx [expr {max(0, [$reader xMin] - [$box xMax], [$box xMin] - [$reader xMax])}]
        set dy [expr {max(0, [$reader yMin] - [$box yMax], [$box yMin] - [$reader yMax])}]
        if {$nearest eq "" || $dx + $dy < $nearest} {
          set nearest [expr {$dx + $dy}]
        }
      }
      if {$nearest ne "" && [um $nearest] > $farthest} {
        set farthest [um $nearest]
      }
    }
  }
  verdict revision_pairs [expr {[dict size $pairs] == 8 && ![llength $apart]}] \
    "[dict size $pairs] bits, pairs not side by side: [expr {[llength $apart] ? [join $apart {, }] : {none}}]"
  verdict revision_readers [expr {[llength $reader_boxes] > 0 && $farthest <= $revision_reach}] \
    [format "%d reading registers, farthest revision cell %.1f um from the nearest of them (at most %.1f)" \
      [llength $reader_boxes] $farthest $revision_reach]
}

puts "CHECK summary: $failures failed"
if {$failures} {
  exit 1
}
