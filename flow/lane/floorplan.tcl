# core size from the netlist
set block [ord::get_db_block]
set macros [macro_insts]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_master [[lindex $macros 0] getMaster]
set macro_long [microns [$macro_master getWidth]]
set macro_short [microns [$macro_master getHeight]]

# The core keeps the outline of release 1.0, sized from the first synthesis at the starting utilization, so that a
# later netlist drops into the same top. It must stay taller than the upright macros with a halo of logic above, and
# wide enough for the south macro between them and the output pins beside it.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set output_count [llength [get_ports -quiet * -filter "direction == output"]]
lassign $core_size core_width core_height
set least_width [expr {2 * $macro_short + $macro_long + 3 * $macro_halo + ($output_count + 1) * $output_pin_pitch}]
if {$core_height < $macro_long + 2 * $macro_halo || $core_width < $least_width} {
  error "floorplan: a core of $core_width x $core_height um cannot hold the macros and the output pins"
}

# A margin of one row keeps the outer rails and their vias inside the die.
set margin_y $row_height
set margin_x [expr {ceil($row_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site_name -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]"
puts [format "core %.2f x %.2f um for %.0f um2 of cells and macros, %.1f%% used" $core_width $core_height $cell_area \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1
make_tracks TopMetal2

# history macros
# The macro's pins lie along one long edge, and each macro is turned so that this edge faces the logic.
proc pin_side {master orient} {
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set xs {}
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    lappend xs [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    lappend ys [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  switch $orient {
    R0 {lassign [list $x $y $width $height] px py w h}
    R90 {lassign [list [expr {$height - $y}] $x $height $width] px py w h}
    R180 {lassign [list [expr {$width - $x}] [expr {$height - $y}] $width $height] px py w h}
    R270 {lassign [list $y [expr {$width - $x}] $height $width] px py w h}
    MX {lassign [list $x [expr {$height - $y}] $width $height] px py w h}
    MY {lassign [list [expr {$width - $x}] $y $width $height] px py w h}
    MXR90 {lassign [list $y $x $height $width] px py w h}
    MYR90 {lassign [list [expr {$height - $y}] [expr {$width - $x}] $height $width] px py w h}
  }
  set dx [expr {($px - $w / 2) / $w}]
  set dy [expr {($py - $h / 2) / $h}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

proc facing {master side upright} {
  foreach orient {R0 R90 R180 R270 MX MY MXR90 MYR90} {
    set turned [expr {$orient in {R90 R270 MXR90 MYR90}}]
    if {$turned == $upright && [pin_side $master $orient] eq $side} {
      return $orient
    }
  }
  error "no orientation of [$master getName] faces $side"
}

lassign $macros west_macro south_macro east_macro
set west_x $margin_x
set east_x [expr {$margin_x + $core_width - $macro_short}]
set south_x [expr {$margin_x + [snap [expr {$macro_short + $macro_halo}] $site_width]}]
place_macro -macro_name [$west_macro getName] -location "$west_x $margin_y" -orientation [facing $macro_master east 1] -exact
place_macro -macro_name [$east_macro getName] -location "$east_x $margin_y" -orientation [facing $macro_master west 1] -exact
place_macro -macro_name [$south_macro getName] -location "$south_x $margin_y" -orientation [facing $macro_master north 0] -exact
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# keep-outs
# Each macro keeps the halo free of cells on its sides that face the logic, and rows go where a macro stands.
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max(0, [microns [$box xMin]] - $macro_halo)}]
  set y0 [expr {max(0, [microns [$box yMin]] - $macro_halo)}]
  set x1 [expr {min($die_width, [microns [$box xMax]] + $macro_halo)}]
  set y1 [expr {min($die_height, [microns [$box yMax]] + $macro_halo)}]
  create_blockage -region "$x0 $y0 $x1 $y1" -inst [$inst getName]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Inputs are on the north edge with the clock in the middle, outputs on the south edge in the gap east of the south macro.
proc place_row {names y center pitch} {
  set x [expr {$center - ([llength $names] - 1) * $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location "$x $y" -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getName]
  } else {
    lappend outputs [$bterm getName]
  }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]
set clock [get_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
set others [lsearch -all -inline -not -exact $inputs $clock]
set half [expr {[llength $others] / 2}]
set north_order [concat [lrange $others 0 $half-1] [list $clock] [lrange $others $half end]]
place_row $north_order $die_height [snap [expr {$die_width / 2}] $site_width] $pin_pitch

set gap_west [expr {$south_x + $macro_long + $macro_halo}]
set gap_east [expr {$east_x - $macro_halo}]
place_row $outputs 0 [snap [expr {($gap_west + $gap_east) / 2}] $site_width] $output_pin_pitch

set_routing_layers -signal $signal_layers
