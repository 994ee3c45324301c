# Spares of a level after an ECO that takes some of them. The used cells must be exactly SPARES_USED, every spare
# left keeps release 1.3's wiring rule, and every tie its fanout limit. Counts and the reach to a whole cluster are
# figures here, since an ECO that takes spares cannot keep them (finding S3).
source flow/lib/check_spares.tcl
interp create settings
settings eval [list source $::env(CHECK_SETUP)]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
set expected [lsort $::env(SPARES_USED)]

proc verdict {name ok detail} {
  if {$ok} {
    puts "CHECK $name: ok, $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# a spare is left when it is wired as release 1.3 placed it
proc left_as_placed {number kind net inst} {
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
      set driver [regexp {^tie} $kind]
      set ok [expr {$on eq ($driver && $net ne "-" ? "spare_${number}_$net" : "")}]
    } else {
      continue
    }
    if {!$ok} {
      return 0
    }
  }
  return 1
}

# every cluster's cells, used or left
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> number kind]} {
    dict set clusters $number $kind $inst
  }
}
set used {}
set left_by_master {}
set whole {}
set missing {}
dict for {number cells} $clusters {
  set intact 1
  foreach {kind master net} [settings eval {set spare_cells}] {
    if {![dict exists $cells $kind]} {
      lappend missing "spare_${number}_$kind"
      set intact 0
      continue
    }
    set inst [dict get $cells $kind]
    if {[left_as_placed $number $kind $net $inst]} {
      dict incr left_by_master [[$inst getMaster] getName]
    } else {
      lappend used [$inst getName]
      set intact 0
    }
  }
  if {$intact} {
    dict set whole $number $cells
  }
}
set used [lsort $used]
verdict spares_used [expr {$used eq $expected && ![llength $missing]}] \
  "[llength $used] spare cells used: [join $used {, }]; expected [llength $expected] [lrange $missing 0 3]"

set used_clusters [lsort -unique [lmap name $used {regsub {^spare_(\d+)_.*} $name {\1}}]]
puts "FIGURE clusters: [dict size $clusters], whole [dict size $whole], used [join $used_clusters {, }]"
set total 0
foreach master [lsort [dict keys $left_by_master]] {
  if {[regexp {^sg13g2_tie} $master]} continue
  puts "FIGURE spares left $master: [dict get $left_by_master $master]"
  incr total [dict get $left_by_master $master]
}
puts "FIGURE spares left: $total gates, flops and diodes"

# ties of the whole level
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

# logic cells beyond reach of a whole cluster
set boxes {}
dict for {number cells} $whole {
  set box {}
  foreach inst [dict values $cells] {
    lassign [box_of $inst] x0 y0 x1 y1
    if {![llength $box]} {
      set box [list $x0 $y0 $x1 $y1]
    }
    lassign $box bx0 by0 bx1 by1
    set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
  }
  lappend boxes $box
}
set logic 0
set beyond 0
set worst 0
set worst_cell ""
set reach [expr {$::spare_reach * $units}]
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
  if {$nearest eq "" || $nearest > $reach} {
    incr beyond
  }
  if {$nearest ne "" && $nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
if {!$logic || ![llength $boxes]} {
  verdict spare_reach_figure 0 "$logic logic cells and [llength $boxes] whole clusters"
}
puts [format "FIGURE reach: %d of %d logic cells lie beyond %.0f um of one of %d whole clusters, the farthest %s at %.1f um" \
  $beyond $logic $::spare_reach [llength $boxes] $worst_cell [expr {double($worst) / $units}]]
puts "CHECK summary: $failures failed"
exit [expr {$failures > 0}]
