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
