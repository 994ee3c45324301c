# Shared tie cells
# Every pin that a tie cell of the function drives is pooled by its value and the pins are parted again into groups of
# at most $fanout pins, each group within a box whose half perimeter is at most $distance microns; each group gets one
# tie cell at its median pin. The pins are taken in rows of 0.4 times the distance, alternately west to east and back,
# and a group closes when it is full, when the next pin would take it past the distance, or at the end of a row, so
# pins that lie apart from all others keep a tie of their own. Ties that drive a port, and the cells that match a
# pattern of $keep (spares, the revision code), stay as they are.
proc tie_groups {pins fanout distance} {
  set band [dbu [expr {0.4 * $distance}]]
  set limit [dbu $distance]
  set keyed {}
  foreach pin $pins {
    lassign $pin object x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $pin]
  }
  set groups {}
  set group {}
  set last_row ""
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item row along pin
    if {[llength $group]} {
      set xs [list [lindex $pin 1]]
      set ys [list [lindex $pin 2]]
      foreach member $group {
        lappend xs [lindex $member 1]
        lappend ys [lindex $member 2]
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] >= $fanout || $span > $limit || $row != $last_row} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $pin
    set last_row $row
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

set ::tie_serial 0

proc share_ties {fanout distance keep} {
  set block [ord::get_db_block]
  set pools [dict create]
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {$kept} continue
    set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} continue
    $inst setDoNotTouch 0
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [inst_center [$iterm getInst]] x y
        set box [$iterm getBBox]
        if {[$box xMax] > [$box xMin]} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict lappend pools $master [list $iterm $x $y]
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  set added 0
  set most 0
  foreach master [lsort [dict keys $pools]] {
    set kind [expr {$master eq "sg13g2_tiehi" ? "hi" : "lo"}]
    set pins [dict get $pools $master]
    set groups [tie_groups $pins $fanout $distance]
    foreach group $groups {
      set xs {}
      set ys {}
      foreach pin $group {
        lappend xs [lindex $pin 1]
        lappend ys [lindex $pin 2]
      }
      set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
      set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
      while {[$block findInst tie_${kind}_$::tie_serial] ne "NULL" || [$block findNet tie_${kind}_net_$::tie_serial] ne "NULL"} {
        incr ::tie_serial
      }
      set tie [new_cell $master tie_${kind}_$::tie_serial [list $x $y]]
      set net [new_net tie_${kind}_net_$::tie_serial]
      incr ::tie_serial
      [$tie findITerm [expr {$kind eq "hi" ? "L_HI" : "L_LO"}]] connect $net
      foreach pin $group {
        [lindex $pin 0] connect $net
      }
      # Later repairs would part the group again by a rule of their own, so the tie and its net are kept as wired.
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      set most [expr {max($most, [llength $group])}]
      incr added
    }
    puts "ties: [llength $pins] pins of $master on [llength $groups] ties"
  }
  puts "ties: $removed tie cells replaced by $added, at most $most pins each, within $distance um"
}
