set block_name $::env(BLOCK)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

proc run_hook {name} {
  set hook [file join $::env(PNR_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

proc read_libraries {corner} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty $lib
  }
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# snap down to a grid in microns
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

source $::env(BLOCK_DIR)/setup.tcl

# slow and fast corners in one session, for repair
proc read_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

proc propagate_clocks {} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

# cells and nets added by script
proc new_cell {master_name name near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign $near x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each movable cell without a group joins the region whose box holds it, or the nearest one, so that the detailed
# placer finds it a row. Cells that repairs add have no group. Fixed cells, such as the spares, stay out of the regions.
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
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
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

# legal places for cells added by script, repair or the tree, inside the regions where a block has them
proc legalize {} {
  if {[llength [[ord::get_db_block] getGroups]]} {
    join_regions
  }
  detailed_placement
}

# One tie cell for each macro pin that a tie drives, beside that pin. A tie shared along a wide macro's pin edge
# becomes a long net in the most crowded wiring of the die.
proc split_macro_ties {} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set tie ""
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tie $other
          }
        } else {
          incr loads
        }
      }
      if {$tie eq "" || $loads < 2} continue
      set box [$iterm getBBox]
      # The pin's bus brackets are left out of the name: inside a name, extraction's net names lost them (run P5).
      set name [$inst getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]_tie
      set cell [new_cell [[[$tie getInst] getMaster] getName] $name [list [$box xMin] [$box yMin]]]
      set own [new_net ${name}_net]
      [$cell findITerm [[$tie getMTerm] getName]] connect $own
      $iterm disconnect
      $iterm connect $own
      incr split
    }
  }
  puts "ties: $split macro pins given a tie of their own"
}
