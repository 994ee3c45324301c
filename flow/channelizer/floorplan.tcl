set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

proc area_of {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $total
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# blocks
set lanes {}
set macros {}
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes $inst
  } else {
    lappend macros $inst
  }
}
set lanes [lsort -command by_name $lanes]
set coefficient_macro [lindex $macros 0]
set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
set macro_width [microns [[$coefficient_macro getMaster] getWidth]]
set macro_height [microns [[$coefficient_macro getMaster] getHeight]]

# cell groups
# The registers of each group are found by name. Logic joins a group when it feeds that group's registers alone,
# or the stream ports for the south band. All else stands in the north band.
proc db_insts {cells} {
  return [lmap cell $cells {sta::sta_to_db_inst $cell}]
}
set group_registers [dict create south_band [get_cells $south_registers]]
foreach port {0 1 2} {
  dict set group_registers elastic_buffer_$port [get_cells "g_port\[$port\].u_elastic_buffer.*"]
}
set entry_bits [expr {[llength [get_cells lane_coef_data*]] / [llength $lanes]}]
foreach lane $lanes {
  set index [lsearch $lanes $lane]
  set cells [get_cells "lane_coef_half\[$index\]*"]
  foreach cell [get_cells lane_coef_data*] {
    if {[regexp {\[(\d+)\]} [get_full_name $cell] -> bit] && $bit / $entry_bits == $index} {
      lappend cells $cell
    }
  }
  dict set group_registers lane_entry_$index $cells
}
dict set group_registers register_file [get_cells $register_file_registers]

set group_of {}
dict for {group cells} $group_registers {
  foreach inst [db_insts $cells] {
    dict set group_of $inst $group
  }
}
set ends {}
foreach port [get_ports -filter "direction == output"] {
  dict lappend ends [expr {[string match chan* [get_name $port]] ? "south_band" : "north_band"}] $port
}
foreach pin [all_registers -data_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict lappend ends [expr {[dict exists $group_of $inst] ? [dict get $group_of $inst] : "north_band"}] $pin
}
foreach inst [concat $lanes $macros] {
  dict lappend ends north_band {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
}
set reached {}
dict for {group pins} $ends {
  foreach inst [db_insts [get_fanin -to $pins -flat -only_cells]] {
    dict set reached $inst $group 1
  }
}
set group_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $group_of $inst]} {
    set group [dict get $group_of $inst]
  } elseif {[dict exists $reached $inst] && [dict size [dict get $reached $inst]] == 1} {
    set group [dict keys [dict get $reached $inst]]
  } else {
    set group north_band
  }
  dict lappend group_cells $group $inst
}
set south_area [area_of [dict get $group_cells south_band]]
set north_area 0.0
dict for {group insts} $group_cells {
  if {$group ne "south_band"} {
    set north_area [expr {$north_area + [area_of $insts]}]
  }
}
set group_names [dict map {group insts} $group_cells {lmap inst $insts {$inst getName}}]

# die
# The lane row sets the length, with each lane on the site grid. The north band holds its cells and the coefficient
# macro at the starting utilization. The south band holds its cells, and is at least tall enough for every lane output
# to run its length on the bus layers.
set lane_offsets {0.0}
foreach inst [lrange $lanes 1 end] {
  lappend lane_offsets [snap [expr {[lindex $lane_offsets end] + $lane_width + $lane_channel}] $site_width]
}
set core_width [expr {ceil(([lindex $lane_offsets end] + $lane_width) / $site_width) * $site_width}]
set lane_row_height [expr {ceil($lane_height / $row_height) * $row_height}]
set north_need [expr {($north_area + $macro_width * $macro_height) / $core_utilization / $core_width}]
set north_need [expr {max($north_need, $macro_height + 2 * $macro_halo)}]

set bus_bits 0
foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    incr bus_bits [llength $lanes]
  }
}
set tracks_per_um 0.0
foreach layer $south_bus_layers {
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]}]
}
set bus_height [expr {$bus_bits / $south_bus_share / $tracks_per_um}]
set south_need [expr {max($south_area / $core_utilization / $core_width, $bus_height)}]

# The bands keep the heights of release 1.0, so that the outline stays, as long as they still hold what they need.
lassign $band_heights north_height south_height
if {$north_need > $north_height || $south_need > $south_height} {
  error [format "floorplan: the bands need %.2f and %.2f um, over the %.2f and %.2f um of the outline" \
    $north_need $south_need $north_height $south_height]
}

set core_height [expr {$south_height + $lane_row_height + $north_height}]
set margin_y $row_height
set margin_x [expr {ceil($row_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]"
set lane_y [expr {$margin_y + $south_height}]
set north_y [expr {$lane_y + $lane_row_height}]
puts [format "die %.2f x %.2f um: south band %.2f um for %.0f um2 of cells and %d lane output bits" \
  $die_width $die_height $south_height $south_area $bus_bits]
puts [format "north band %.2f um for %.0f um2 of cells and the coefficient macro, lane row %.2f um" \
  $north_height $north_area $lane_height]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# lanes
# They stand west to east in one row, with a channel between neighbours that no cell may take.
foreach inst $lanes offset $lane_offsets {
  set x [expr {$margin_x + $offset}]
  place_macro -macro_name [$inst getName] -location "$x $lane_y" -orientation R0 -exact
  $inst setPlacementStatus FIRM
  if {$offset > 0} {
    create_blockage -region "$previous_end $lane_y $x [expr {$lane_y + $lane_height}]"
  }
  set previous_end [expr {$x + $lane_width}]
}

# coefficient macro
# It stands on the north core edge, centred on the strip, turned so that its pins face the logic below it.
proc pin_side {master orient} {
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set below [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] < [$master getHeight] / 2.0}]
  if {$orient in {MX R180}} {
    set below [expr {!$below}]
  }
  return [expr {$below ? "south" : "north"}]
}
foreach orient {R0 MX} {
  if {[pin_side [$coefficient_macro getMaster] $orient] eq "south"} {
    set macro_orient $orient
    break
  }
}
set macro_x [expr {$margin_x + [snap [expr {($core_width - $macro_width) / 2}] $site_width]}]
set macro_y [expr {$margin_y + $core_height - $macro_height}]
place_macro -macro_name [$coefficient_macro getName] -location "$macro_x $macro_y" -orientation $macro_orient -exact
$coefficient_macro setPlacementStatus FIRM
create_blockage -region "[expr {$macro_x - $macro_halo}] [expr {$macro_y - $macro_halo}] \
  [expr {$macro_x + $macro_width + $macro_halo}] [expr {$margin_y + $core_height}]" -inst [$coefficient_macro getName]
cut_rows

# pins
proc place_group {names layer side center pitch} {
  set at [expr {$center - ([llength $names] - 1) * $pitch / 2}]
  foreach name $names {
    switch $side {
      north {set location "$at $::die_height"}
      south {set location "$at 0"}
      west {set location "0 $at"}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $pitch}]
  }
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# Beam pins stand on the north edge over their lane, with the rx clock in the middle of the group.
# Stream pins stand on the south edge under their lane.
foreach port {0 1 2} {
  set lane [lindex $lanes $port]
  set center [microns [[$lane getBBox] xCenter]]
  set data [concat [port_names beam${port}_i*] [port_names beam${port}_frame] [port_names beam${port}_q*]]
  set half [expr {[llength $data] / 2}]
  set beam [concat [lrange $data 0 $half-1] [list rx${port}_clk] [lrange $data $half end]]
  place_group $beam $edge_pin_layer north $center $pin_pitch
  set stream [concat [port_names chan${port}_i*] [port_names chan${port}_valid] [port_names chan${port}_frame] \
    [port_names chan${port}_q*]]
  place_group $stream $edge_pin_layer south $center $pin_pitch
}

# The core clock, the resets and APB enter on the west edge at the north band, test and scan at the south band.
proc side_pitch {count height} {
  set track [microns [[[ord::get_db_tech] findLayer $::side_pin_layer] getPitch]]
  return [expr {min($::pin_pitch, floor(0.8 * $height / $count / $track) * $track)}]
}
set apb [port_names apb_*]
set half [expr {[llength $apb] / 2}]
set west_north [concat [lrange $apb 0 $half-1] [list core_clk rst_n] [lrange $apb $half end]]
place_group $west_north $side_pin_layer west [expr {$north_y + $north_height / 2}] \
  [side_pitch [llength $west_north] $north_height]
set west_south [concat [port_names {test_mode scan_en}] [port_names scan_in*] [port_names scan_out*]]
place_group $west_south $side_pin_layer west [expr {$margin_y + $south_height / 2}] \
  [side_pitch [llength $west_south] $south_height]

# scan flops
# They are swapped in here rather than at placement, so that the region groups below hold the scan flops themselves.
source flow/lib/scan_swap.tcl
scan_swap scan_en

# regions
# The lane row splits the rows in two, and the placer would spread the logic of a band over both, so each band is a
# region of its group. The groups with a place of their own in the north band get regions cut out of it, sized for
# their cells at the starting utilization: the register file with the reset synchronizers at the west end, each
# lane's entry registers in the rows over its input pins, and each elastic buffer above them under the pins of its
# port. A box is moved aside where the register file or the coefficient macro stands.
proc region_group {name boxes} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  return [odb::dbGroup_create $region $name]
}

# the parts of a box that a hole leaves
proc cut_box {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $box]
  }
  set parts {}
  if {$hx0 > $x0} { lappend parts [list $x0 $y0 $hx0 $y1] }
  if {$hx1 < $x1} { lappend parts [list $hx1 $y0 $x1 $y1] }
  set mx0 [expr {max($x0, $hx0)}]
  set mx1 [expr {min($x1, $hx1)}]
  if {$hy0 > $y0} { lappend parts [list $mx0 $y0 $mx1 $hy0] }
  if {$hy1 < $y1} { lappend parts [list $mx0 $hy1 $mx1 $y1] }
  return $parts
}

# a box moved along x, away from the middle of each obstacle that it overlaps
proc clear_of {box obstacles} {
  lassign $box x0 y0 x1 y1
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$ox0 >= $x1 || $ox1 <= $x0 || $oy0 >= $y1 || $oy1 <= $y0} continue
    set shift [expr {$x0 + $x1 < $ox0 + $ox1 ? $ox0 - $x1 : $ox1 - $x0}]
    set x0 [expr {$x0 + $shift}]
    set x1 [expr {$x1 + $shift}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc lane_inputs {lane} {
  set xs {}
  foreach iterm [$lane getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      lappend xs [microns [$box xMin]] [microns [$box xMax]]
    }
  }
  return [list [snap [tcl::mathfunc::min {*}$xs] $::site_width] [snap [tcl::mathfunc::max {*}$xs] $::site_width]]
}

proc group_area {group} {
  return [area_of [lmap name [dict get $::group_names $group] {$::block findInst $name}]]
}

set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set macro_keepout [list [expr {$macro_x - $macro_halo}] [expr {$macro_y - $macro_halo}] \
  [expr {$macro_x + $macro_width + $macro_halo}] $core_y1]

set width [expr {[group_area register_file] / $core_utilization / $north_height}]
set register_file_box [list $margin_x $north_y [snap [expr {$margin_x + $width}] $site_width] $core_y1]
set boxes [dict create register_file $register_file_box]
foreach lane $lanes {
  set index [lsearch $lanes $lane]
  lassign [lane_inputs $lane] x0 x1
  set rows [expr {ceil([group_area lane_entry_$index] / $core_utilization / ($x1 - $x0) / $row_height)}]
  set entry_top [expr {$north_y + $rows * $row_height}]
  dict set boxes lane_entry_$index [clear_of [list $x0 $north_y $x1 $entry_top] [list $register_file_box $macro_keepout]]
  if {![dict exists $group_names elastic_buffer_$index]} continue
  set width [expr {[group_area elastic_buffer_$index] / $core_utilization / ($core_y1 - $entry_top)}]
  set center [expr {($x0 + $x1) / 2}]
  set box [list [snap [expr {$center - $width / 2}] $site_width] $entry_top \
    [snap [expr {$center + $width / 2}] $site_width] $core_y1]
  dict set boxes elastic_buffer_$index [clear_of $box [list $register_file_box $macro_keepout]]
}

set north_boxes [list [list $margin_x $north_y $core_x1 $core_y1]]
dict for {name box} $boxes {
  set group [region_group $name [list $box]]
  foreach inst_name [dict get $group_names $name] {
    $group addInst [$block findInst $inst_name]
  }
  set north_boxes [concat {*}[lmap part $north_boxes {cut_box $part $box}]]
}
set south_group [region_group south_band [list [list $margin_x $margin_y $core_x1 $lane_y]]]
foreach inst_name [dict get $group_names south_band] {
  $south_group addInst [$block findInst $inst_name]
}
set north_group [region_group north_band $north_boxes]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
    $north_group addInst $inst
  }
}
foreach group [$block getGroups] {
  set box [[lindex [[$group getRegion] getBoundaries] 0] getBox]
  puts [format "region %s: %d cells, first box %.1f %.1f %.1f %.1f um" [$group getName] [llength [$group getInsts]] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
