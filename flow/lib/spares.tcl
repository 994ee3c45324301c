# grid areas, in DBU: the core, or the bands below and above the row of lanes
proc spare_area {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {$name eq "core"} {
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }
  set bottoms {}
  set tops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    lappend bottoms [[$inst getBBox] yMin]
    lappend tops [[$inst getBBox] yMax]
  }
  if {![llength $bottoms]} {
    error "spares: no $::lane_master instance to bound the $name"
  }
  switch $name {
    south_band {return [list [$core xMin] [$core yMin] [$core xMax] [tcl::mathfunc::min {*}$bottoms]]}
    north_band {return [list [$core xMin] [tcl::mathfunc::max {*}$tops] [$core xMax] [$core yMax]]}
  }
  error "spares: unknown grid area $name"
}

# the strip in front of the edge that carries a macro's signal pins, as deep as the setting
proc pin_strip {inst depth} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  }
  set dx [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] - [$box xCenter]) / double([$box dx])}]
  set dy [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] - [$box yCenter]) / double([$box dy])}]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? [list $x1 $y0 [expr {$x1 + $depth}] $y1] : [list [expr {$x0 - $depth}] $y0 $x0 $y1]}]
  }
  return [expr {$dy > 0 ? [list $x0 $y1 $x1 [expr {$y1 + $depth}]] : [list $x0 [expr {$y0 - $depth}] $x1 $y0]}]
}

proc spare_strips {} {
  set strips {}
  if {![info exists ::spare_strip_macros]} {
    return $strips
  }
  foreach inst [macro_insts] {
    if {[string match $::spare_strip_macros [$inst getName]]} {
      lappend strips [pin_strip $inst [dbu $::spare_strip_depth]]
    }
  }
  return $strips
}

# boxes that no cluster may touch: blocks with their halo, placement blockages (halos and lane channels), pin strips
# and cells already fixed
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set halo [dbu $::macro_halo]
  set boxes [spare_strips]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# what is left of spans {x0 x1} once a cut is taken out
proc spans_without {spans cut0 cut1} {
  set left {}
  foreach span $spans {
    lassign $span x0 x1
    if {$cut1 <= $x0 || $cut0 >= $x1} {
      lappend left $span
      continue
    }
    if {$cut0 > $x0} { lappend left [list $x0 $cut0] }
    if {$cut1 < $x1} { lappend left [list $cut1 $x1] }
  }
  return $left
}

proc spans_within {spans others} {
  set common {}
  foreach span $spans {
    lassign $span x0 x1
    foreach other $others {
      lassign $other a b
      set low [expr {max($x0, $a)}]
      set high [expr {min($x1, $b)}]
      if {$low < $high} { lappend common [list $low $high] }
    }
  }
  return $common
}

# cells of a cluster in rows, kept in the listed order, in the narrowest whole-site width that the rows hold
proc spare_rows {site_width} {
  set widths {}
  set total 0
  foreach {kind master net} $::spare_cells {
    set width [[[ord::get_db] findMaster $master] getWidth]
    dict set widths $kind $width
    incr total $width
  }
  set limit [expr {int(ceil(double($total) / $::spare_cluster_rows / $site_width)) * $site_width}]
  while 1 {
    set rows {{}}
    set used 0
    dict for {kind width} $widths {
      if {$used + $width > $limit && $used > 0} {
        lappend rows {}
        set used 0
      }
      lset rows end [concat [lindex $rows end] $kind]
      incr used $width
    }
    if {[llength $rows] <= $::spare_cluster_rows} {
      return [list $limit $rows $widths]
    }
    incr limit $site_width
  }
}

# The nearest footprint of whole sites in whole rows to a grid point, within the grid cell, clear of every obstacle.
# Gives the footprint's lower left and the rows' orientations, or nothing.
proc spare_spot {x y width height reach_x reach_y rows row_ys obstacles site_width row_height} {
  set count [expr {$height / $row_height}]
  set order [lsort -integer -indices [lmap row_y $row_ys {expr {abs($row_y + $height / 2 - $y)}}]]
  set best ""
  foreach index $order {
    set bottom [lindex $row_ys $index]
    set shift_y [expr {abs($bottom + $height / 2 - $y)}]
    if {$shift_y > $reach_y || ($best ne "" && $shift_y >= [lindex $best 0])} break
    set top [expr {$bottom + $height}]
    set spans {{-1e12 1e12}}
    set orients {}
    for {set step 0} {$step < $count} {incr step} {
      set row_y [expr {$bottom + $step * $row_height}]
      if {![dict exists $rows $row_y]} {
        set spans {}
        break
      }
      set spans [spans_within $spans [lmap segment [dict get $rows $row_y] {lrange $segment 0 1}]]
      lappend orients [lindex [dict get $rows $row_y] 0 2]
    }
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$y0 < $top && $y1 > $bottom} {
        set spans [spans_without $spans $x0 $x1]
      }
    }
    set want [expr {$x - $width / 2}]
    foreach span $spans {
      lassign $span low high
      set high [expr {$high - $width}]
      if {$high < $low} continue
      set origin [lindex [dict get $rows $bottom] 0 3]
      set left [expr {$origin + int(ceil(double($low - $origin) / $site_width)) * $site_width}]
      set right [expr {$origin + int(floor(double($high - $origin) / $site_width)) * $site_width}]
      if {$right < $left} continue
      set at [expr {$origin + round(double(min(max($want, $left), $right) - $origin) / $site_width) * $site_width}]
      set at [expr {min(max($at, $left), $right)}]
      set shift_x [expr {abs($at - $want)}]
      if {$shift_x > $reach_x} continue
      set cost [expr {$shift_x + $shift_y}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $at $bottom $orients]
      }
    }
  }
  return [lrange $best 1 end]
}

proc spare_clusters {clock_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [[$block findBTerm $clock_port] getNet]
  if {$clock_net eq "NULL"} {
    error "spares: no net on $clock_port"
  }

  # rows by height, each a list of segments {x0 x1 orient origin}
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [spare_rows $site_width] width packed widths
  set height [expr {[llength $packed] * $row_height}]
  set obstacles [spare_obstacles]
  set masters [dict create {*}[concat {*}[lmap {kind master net} $::spare_cells {list $kind $master}]]]

  set number 0
  set skipped 0
  set tie_nets {}
  foreach grid $::spare_grid {
    lassign $grid area columns lines
    lassign [spare_area $area] ax0 ay0 ax1 ay1
    set pitch_x [expr {($ax1 - $ax0) / double($columns)}]
    set pitch_y [expr {($ay1 - $ay0) / double($lines)}]
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($ax0 + ($column + 0.5) * $pitch_x)}]
        set y [expr {round($ay0 + ($line + 0.5) * $pitch_y)}]
        set spot [spare_spot $x $y $width $height [expr {$pitch_x / 2}] [expr {$pitch_y / 2}] \
          $rows $row_ys $obstacles $site_width $row_height]
        if {$spot eq ""} {
          puts [format "spares: no room near %.1f %.1f um in the %s" [microns $x] [microns $y] $area]
          incr skipped
          continue
        }
        lassign $spot left bottom orients
        set cluster [format spare_%02d $number]
        incr number

        # cells, packed row by row from the footprint's lower left
        foreach kinds $packed orient $orients {
          set at $left
          foreach kind $kinds {
            set master [$db findMaster [dict get $masters $kind]]
            set inst [odb::dbInst_create $block $master ${cluster}_$kind]
            $inst setOrient $orient
            $inst setLocation $at $bottom
            $inst setPlacementStatus FIRM
            incr at [dict get $widths $kind]
          }
          incr bottom $row_height
        }
        lappend obstacles [list $left [lindex $spot 1] [expr {$left + $width}] $bottom]

        # ties: a tie drives its net, every other input but the clock sits on one, outputs stay open
        foreach {kind master net} $::spare_cells {
          set inst [$block findInst ${cluster}_$kind]
          if {$net eq "-"} continue
          set net_name ${cluster}_$net
          set tie_net [$block findNet $net_name]
          if {$tie_net eq "NULL"} {
            set tie_net [new_net $net_name]
            lappend tie_nets $net_name
          }
          set inputs 0
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            incr inputs
            if {[get_property [get_pins ${cluster}_$kind/[[$iterm getMTerm] getName]] is_register_clock]} {
              $iterm connect $clock_net
            } else {
              $iterm connect $tie_net
            }
          }
          if {!$inputs} {
            foreach iterm [$inst getITerms] {
              if {[$iterm isOutputSignal]} {
                $iterm connect $tie_net
              }
            }
          }
        }

        # The flop stays free for the tree builder, which stops at a dont_touch sink.
        foreach {kind master net} $::spare_cells {
          if {![[$db findMaster $master] isSequential]} {
            set_dont_touch [get_cells ${cluster}_$kind]
          }
        }
      }
    }
  }
  foreach net_name $tie_nets {
    set_dont_touch [get_nets $net_name]
  }
  global_connect

  lassign [spare_report] clusters cells fanout
  puts [format "spares: %d clusters of %d cells, %d cells, %d tie nets, largest tie fanout %d, %d grid points skipped" \
    $clusters [expr {[llength $::spare_cells] / 3}] $cells [llength $tie_nets] $fanout $skipped]
}

# clusters, cells and the largest tie fanout as the database has them now
proc spare_report {} {
  set clusters {}
  set cells 0
  set fanout 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
    dict set clusters $cluster 1
    incr cells
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set fanout [expr {max($fanout, [llength [[$iterm getNet] getITerms]] - 1)}]
        }
      }
    }
  }
  return [list [dict size $clusters] $cells $fanout]
}

# Repairs and legalization must leave every spare as built: same cell, fixed, each input on its own tie net or the
# clock, outputs open but the ties', and each tie net holding the cluster's pins alone.
proc check_spare_clusters {} {
  set block [ord::get_db_block]
  set faults {}
  set expected_clusters 0
  foreach grid $::spare_grid {
    incr expected_clusters [expr {[lindex $grid 1] * [lindex $grid 2]}]
  }
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
      dict set clusters $cluster 1
    }
  }
  foreach cluster [dict keys $clusters] {
    set members {}
    foreach {kind master net} $::spare_cells {
      set inst [$block findInst ${cluster}_$kind]
      if {$inst eq "NULL"} {
        lappend faults "${cluster}_$kind missing"
        continue
      }
      if {[[$inst getMaster] getName] ne $master || ![$inst isFixed]} {
        lappend faults "${cluster}_$kind is [[$inst getMaster] getName] [$inst getPlacementStatus]"
      }
      set inputs 0
      foreach iterm [$inst getITerms] {
        incr inputs [$iterm isInputSignal]
      }
      foreach iterm [$inst getITerms] {
        set pin ${cluster}_$kind/[[$iterm getMTerm] getName]
        set on [$iterm getNet]
        set on [expr {$on eq "NULL" ? "" : [$on getName]}]
        if {[$iterm isInputSignal]} {
          if {[get_property [get_pins $pin] is_register_clock]} {
            set want [expr {$on eq "" || [string match spare_* $on] ? "a clock net" : $on}]
          } else {
            set want [expr {$net eq "-" ? "" : "${cluster}_$net"}]
          }
        } elseif {[$iterm isOutputSignal]} {
          set want [expr {!$inputs && $net ne "-" ? "${cluster}_$net" : ""}]
        } else {
          continue
        }
        if {$on ne $want} {
          lappend faults "$pin on [expr {$on eq "" ? "no net" : $on}], not [expr {$want eq "" ? "open" : $want}]"
        } elseif {$on ne "" && [string match spare_* $on]} {
          dict incr members $on
        }
      }
    }
    dict for {net_name count} $members {
      set net [$block findNet $net_name]
      if {[llength [$net getITerms]] != $count || [llength [$net getBTerms]]} {
        lappend faults "$net_name holds [llength [$net getITerms]] pins, $count of them the cluster's"
      }
    }
  }
  if {[dict size $clusters] != $expected_clusters} {
    lappend faults "[dict size $clusters] clusters, $expected_clusters on the grid"
  }
  if {[llength $faults]} {
    error "spares: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
  }
  puts "spares: [dict size $clusters] clusters as built"
}
