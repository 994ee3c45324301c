proc report_cells {file} {
  set block [ord::get_db_block]
  foreach kind {macro register buffer inverter tie logic} {
    set count($kind) 0
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$cell eq ""} {
      continue
    } elseif {[string match *tie* [$master getName]]} {
      set kind tie
    } elseif {[$master isSequential]} {
      set kind register
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $cell is_inverter]} {
      set kind inverter
    } else {
      set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }

  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  set lines [list [format "%-10s %8s %12s" kind cells area_um2]]
  foreach kind {register logic inverter buffer tie macro} {
    lappend lines [format "%-10s %8d %12.1f" $kind $count($kind) $area($kind)]
    set used [expr {$used + $area($kind)}]
  }
  lappend lines [format "core %.2f x %.2f um, %.0f um2, utilization %.1f%%" \
    [microns [$core dx]] [microns [$core dy]] $core_area [expr {100.0 * $used / $core_area}]]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
