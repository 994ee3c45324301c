# Both floorplan checks source this. The rules read the block's setup.tcl through the interpreter "settings" and
# report through the check's own verdict.
set spare_reach 250.0
set tie_fanout_limit 8
set spare_clock_pin CLK

proc spare_cell {inst} {
  return [regexp {^spare_\d+_} [$inst getName]]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# loads of an output pin's net: the other pins and the ports
proc load_count {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

# whole clusters by number, each a dict of kind to instance; the others go to the list in incomplete
proc whole_clusters {incomplete} {
  upvar $incomplete broken
  set broken {}
  set spec {}
  foreach {kind master net} [settings eval {set spare_cells}] {
    dict set spec $kind $master
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> number kind]} {
      dict set found $number $kind $inst
    }
  }
  set whole {}
  foreach number [lsort [dict keys $found]] {
    set cells [dict get $found $number]
    set wrong {}
    dict for {kind master} $spec {
      if {![dict exists $cells $kind]} {
        lappend wrong "$kind missing"
      } elseif {[[[dict get $cells $kind] getMaster] getName] ne $master} {
        lappend wrong "$kind is [[[dict get $cells $kind] getMaster] getName]"
      }
    }
    foreach kind [dict keys $cells] {
      if {![dict exists $spec $kind]} {
        lappend wrong "$kind extra"
      }
    }
    if {[llength $wrong]} {
      lappend broken "spare_$number: [join $wrong {, }]"
    } else {
      dict set whole $number $cells
    }
  }
  return $whole
}

proc check_spares {forbidden forbidden_name clock_port} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]

  # whole clusters against the grid
  set expected 0
  foreach grid [settings eval {set spare_grid}] {
    lassign $grid area columns rows
    incr expected [expr {$columns * $rows}]
  }
  set cell_count [expr {[llength [settings eval {set spare_cells}]] / 3}]
  set clusters [whole_clusters incomplete]
  verdict spare_clusters [expr {[dict size $clusters] == $expected && ![llength $incomplete]}] \
    "[dict size $clusters] whole clusters of $cell_count cells, $expected on the grid [lrange $incomplete 0 3]"

  # ties on their own nets, every other input on a tie net or the clock, outputs open
  set miswired {}
  dict for {number cells} $clusters {
    foreach {kind master net} [settings eval {set spare_cells}] {
      set inst [dict get $cells $kind]
      set inputs [llength [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set on [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        if {[$iterm isInputSignal]} {
          if {$kind eq "flop" && $pin eq $::spare_clock_pin} {
            set ok [expr {$on ne "" && ![string match spare_* $on]}]
          } else {
            set ok [expr {$on eq ($net eq "-" ? "" : "spare_${number}_$net")}]
          }
        } elseif {[$iterm isOutputSignal]} {
          set ok [expr {$on eq (!$inputs && $net ne "-" ? "spare_${number}_$net" : "")}]
        } else {
          continue
        }
        if {!$ok} {
          lappend miswired "spare_${number}_$kind/$pin on [expr {$on eq "" ? "no net" : $on}]"
        }
      }
    }
    foreach tie [lsort -unique [lmap {kind master net} [settings eval {set spare_cells}] {
      if {$net eq "-"} continue
      set net
    }]] {
      set net [$block findNet spare_${number}_$tie]
      if {$net eq "NULL"} {
        lappend miswired "spare_${number}_$tie missing"
        continue
      }
      foreach iterm [$net getITerms] {
        if {![string match spare_${number}_* [[$iterm getInst] getName]]} {
          lappend miswired "spare_${number}_$tie holds [[$iterm getInst] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend miswired "spare_${number}_$tie holds port [$bterm getName]"
      }
    }
  }
  verdict spare_wiring [expr {![llength $miswired]}] \
    "inputs tied low in eight-pin groups, outputs open, the flop on the clock [lrange $miswired 0 3]"

  # Every logic cell lies within reach of a whole cluster's box.
  set boxes {}
  dict for {number cells} $clusters {
    set xs0 {}
    set ys0 {}
    set xs1 {}
    set ys1 {}
    foreach inst [dict values $cells] {
      lassign [box_of $inst] x0 y0 x1 y1
      lappend xs0 $x0
      lappend ys0 $y0
      lappend xs1 $x1
      lappend ys1 $y1
    }
    lappend boxes [list [tcl::mathfunc::min {*}$xs0] [tcl::mathfunc::min {*}$ys0] \
      [tcl::mathfunc::max {*}$xs1] [tcl::mathfunc::max {*}$ys1]]
  }
  set worst 0
  set worst_cell ""
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [spare_cell $inst] || [regexp {^sg13g2_(fill|decap)|tap} [$master getName]]} continue
    incr logic
    lassign [box_of $inst] x0 y0 x1 y1
    set nearest ""
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      set distance [expr {max(0, $bx0 - $x1, $x0 - $bx1) + max(0, $by0 - $y1, $y0 - $by1)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  set worst [expr {double($worst) / $units}]
  verdict spare_reach [expr {$logic > 0 && [llength $boxes] && $worst <= $::spare_reach}] \
    [format "%d logic cells, the farthest %s at %.1f um from one of %d whole clusters, at most %.0f um" $logic \
      $worst_cell $worst [llength $boxes] $::spare_reach]

  # no spare in a forbidden box
  set intruders {}
  foreach inst [$block getInsts] {
    if {![spare_cell $inst]} continue
    foreach box $forbidden {
      if {[boxes_overlap [box_of $inst] $box]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  verdict spare_forbidden [expr {[llength $forbidden] > 0 && ![llength $intruders]}] \
    "[llength $intruders] spares in $forbidden_name [lrange $intruders 0 3]"

  # every tie cell of the block, spare or not
  set crowded {}
  set ties 0
  set most 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} continue
    incr ties
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set loads [load_count $iterm]
      set most [expr {max($most, $loads)}]
      if {$loads > $::tie_fanout_limit} {
        lappend crowded "[$inst getName] $loads"
      }
    }
  }
  verdict tie_fanout [expr {$ties > 0 && ![llength $crowded]}] \
    "$ties tie cells, at most $most pins each, limit $::tie_fanout_limit [lrange $crowded 0 3]"

  # After the trees every spare flop hangs on an ungated leaf: its clock traces back through buffers and inverters
  # to the clock port.
  if {$::env(CHECK_STAGE) ne "cts"} return
  set gated {}
  set flops 0
  dict for {number cells} $clusters {
    incr flops
    set iterm [[dict get $cells flop] findITerm $::spare_clock_pin]
    set net [$iterm getNet]
    set path {}
    set verdict ""
    while {$verdict eq ""} {
      if {$net eq "NULL"} {
        set verdict "open"
      } elseif {[llength [$net getBTerms]]} {
        set port [[lindex [$net getBTerms] 0] getName]
        set verdict [expr {$port eq $clock_port ? "ok" : "reaches $port"}]
      } elseif {[llength $path] > 100} {
        set verdict "no port in 100 stages"
      } else {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} {
          set verdict "undriven [$net getName]"
        } elseif {[regexp {lgcp} [[$driver getMaster] getName]]} {
          set verdict "gated by [$driver getName]"
        } elseif {![regexp {^sg13g2_(clk)?(buf|inv)_} [[$driver getMaster] getName]]} {
          set verdict "stops at [$driver getName] ([[$driver getMaster] getName])"
        } else {
          lappend path [$driver getName]
          set net [[$driver findITerm A] getNet]
        }
      }
    }
    if {$verdict ne "ok"} {
      lappend gated "spare_${number}_flop $verdict"
    }
  }
  verdict spare_clock [expr {$flops > 0 && ![llength $gated]}] \
    "$flops spare flops, [llength $gated] not on an ungated leaf of $clock_port [lrange $gated 0 3]"
}
