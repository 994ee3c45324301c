# Revision code: eight pairs of tie cells, one pair a bit, which the RTL instantiates in revision_code. Each pair is
# placed side by side in one row, the eight pairs in a line beside the registers that read them, so that a metal-only
# change moves a bit from one cell of its pair to the other with a wire of a few microns. The cells and the nets that
# they drive are dont_touch, so no repair merges, moves or buffers them.
#
# place_revision_code CELL_PREFIX READER_PATTERN
#   CELL_PREFIX     the wrapper's instance path, e.g. u_apb_slave.u_revision_code
#   READER_PATTERN  a glob over instance names of the registers that read the code, e.g. u_apb_slave.apb_prdata*

proc revision_code_pairs {prefix} {
  set block [ord::get_db_block]
  set pairs [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix. $name] != 0} continue
    if {![regexp {g_bit\\?\[(\d+)\\?\]\.u_(hi|lo)$} $name -> bit side]} {
      error "revision code: unexpected cell $name"
    }
    set master [[$inst getMaster] getName]
    if {($side eq "hi" && $master ne "sg13g2_tiehi") || ($side eq "lo" && $master ne "sg13g2_tielo")} {
      error "revision code: $name is a $master"
    }
    dict set pairs $bit $side $inst
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {hi lo} {
      if {![dict exists $pairs $bit $side]} {
        error "revision code: no cell $prefix.g_bit\[$bit\].u_$side"
      }
    }
  }
  if {[dict size $pairs] != 8} {
    error "revision code: [dict size $pairs] bits, not 8"
  }
  return $pairs
}

proc place_revision_code {prefix reader_pattern} {
  set block [ord::get_db_block]
  set pairs [revision_code_pairs $prefix]

  # the readers' centre
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $reader_pattern [$inst getName]]} continue
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "revision code: no register matches $reader_pattern"
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # the row nearest the centre whose span holds the whole line
  set width 0
  dict for {bit sides} $pairs {
    dict for {side inst} $sides {
      incr width [[$inst getMaster] getWidth]
    }
  }
  # Fixed cells, such as the spare clusters, keep their places: the line goes in the nearest row where it meets none.
  set fixed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    lappend fixed [$inst getBBox]
  }
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
  }
  set best ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x [expr {$centre_x - $width / 2}]
    set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set clear 1
    foreach other $fixed {
      if {[$other xMin] < $x + $width && [$other xMax] > $x && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best $row
      break
    }
  }
  if {$best eq ""} {
    error "revision code: no row holds [microns $width] um clear of fixed cells"
  }
  set y [$box yMin]
  set orient [$best getOrient]

  # hi then lo for each bit, bit 0 at the west end
  for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {hi lo} {
      set inst [dict get $pairs $bit $side]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          $net setDoNotTouch 1
        }
      }
      incr x [[$inst getMaster] getWidth]
    }
  }
  puts [format "revision code: 8 pairs in row %s at (%.2f, %.2f) um, %.2f um long, readers' centre (%.2f, %.2f) um" \
    [$best getName] [microns [expr {$x - $width}]] [microns $y] [microns $width] [microns $centre_x] [microns $centre_y]]
}
