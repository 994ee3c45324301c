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

# Hold margins by endpoint class, in the flow's sessions only: the pins of $hold_margin_pins, each pattern with its
# margin, get the hold uncertainty of the session's SDC plus the difference between their margin and the general one
# that repair_timing is given, at their clock pin, so that every check at that pin (each input of an SRAM) is repaired
# to the class's margin. The specification (Hold margins) derives both from pairs of flow and sign-off slack.
proc set_hold_margins {general sdc_file {table hold_margin_pins}} {
  if {![info exists ::$table]} return
  set sdc [open $sdc_file]
  set text [read $sdc]
  close $sdc
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} $text -> uncertainty]} {
    error "hold margins: no hold uncertainty in $sdc_file"
  }
  foreach {pattern margin} [set ::$table] {
    set pins [get_pins -hierarchical $pattern]
    if {![llength $pins]} {
      error "hold margins: $pattern matches no pin"
    }
    set_clock_uncertainty -hold [expr {$uncertainty + $margin - $general}] $pins
    puts [format "hold margins: %d pins of %s at %.3f ns, the others at %.3f ns" [llength $pins] $pattern $margin $general]
  }
}

# Takes out the synthesized buffers but those next to a port, since taking one out would join two ports on one net,
# and those under dont_touch.
proc remove_synthesized_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set at_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
        set at_port 1
      }
    }
    if {!$at_port} {
      lappend names [$inst getName]
    }
  }
  # An empty list would strip every buffer, so the call stands only with names.
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  puts "buffers: [llength $names] synthesized buffers taken out"
}

# Hold repair with the delay cells alone where a block names $hold_delay_only_buffers: those buffers are barred for
# the call, so that each hold cell gives the delay of several buffers (specification, Hold margins).
proc repair_hold_timing {args} {
  if {[info exists ::hold_delay_only_buffers]} {
    set_dont_use $::hold_delay_only_buffers
  }
  repair_timing -hold {*}$args
  if {[info exists ::hold_delay_only_buffers]} {
    unset_dont_use $::hold_delay_only_buffers
  }
}
