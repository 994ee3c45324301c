source flow/lib/flat_session.tcl

set spread_limit $::env(GRAY_SPREAD_LIMIT)
set expected_buses $::env(GRAY_BUSES)
set expected_bits $::env(GRAY_BITS)

# The buses are the SDC's own: its pointer registers and first synchronizer stages, read back from its variables.
foreach variable {write_pointers read_pointers write_first_stages read_first_stages} {
  if {![info exists ::$variable]} {
    error "the constraints define no $variable"
  }
}

# bits by bus, from the first stages
set buses {}
foreach {direction stages pointers} [list write $write_first_stages $write_pointers read $read_first_stages $read_pointers] {
  set launchers {}
  foreach cell $pointers {
    dict set launchers [get_full_name $cell] 1
  }
  foreach cell $stages {
    set stage [get_full_name $cell]
    if {![regexp {^(.*)\.g_pointer_sync\[(\d+)\]\.} $stage -> unit bit]} {
      error "$stage is no pointer synchronizer stage"
    }
    set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $data] != 1} {
      error "$stage has no single data pin"
    }

    # the launching register must be the pointer's own bit
    set starts [get_fanin -to $data -startpoints_only]
    if {[llength $starts] != 1} {
      error "$stage/D is fed from [llength $starts] start points"
    }
    set launch [lindex $starts 0]
    set launcher [get_full_name [get_cells -of_objects $launch]]
    set own_bit "$unit.${direction}_gray\[$bit\]"
    if {![dict exists $launchers $launcher] || [string first $own_bit $launcher] != 0} {
      error "$stage/D is launched by $launcher, which is not bit $bit of its pointer"
    }
    dict set buses "$unit ${direction}_gray" $bit [list $launcher \
      [get_property $launch arrival_max_rise] [get_property $data arrival_min] [get_property $data arrival_max]]
  }
}

set name gray_spread_${mode}_$corner
set details [list [format "%-40s %4s %9s %9s  %s" bus bit early late launch]]
set lines [list [format "%-40s %4s %12s %12s %9s  %s" bus bits early_spread late_spread spread verdict]]
set failures 0
dict for {bus bits} $buses {
  if {[dict size $bits] != $expected_bits} {
    error "$bus has [dict size $bits] bits, not $expected_bits"
  }
  set early {}
  set late {}
  dict for {bit figures} $bits {
    lassign $figures launcher clock_arrival early_arrival late_arrival
    lappend early $early_arrival
    lappend late $late_arrival
    lappend details [format "%-40s %4d %9.3f %9.3f  launched by %s, clock at %.3f" \
      $bus $bit $early_arrival $late_arrival $launcher $clock_arrival]
  }

  # Each side of the derates is compared with itself, so the spread holds the bits' own difference.
  set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set spread [expr {max($early_spread, $late_spread)}]
  set verdict [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    incr failures
  }
  lappend lines [format "%-40s %4d %12.3f %12.3f %9.3f  %s" $bus [dict size $bits] $early_spread $late_spread $spread $verdict]
}
if {[dict size $buses] != $expected_buses} {
  error "[dict size $buses] Gray pointer buses found, not $expected_buses"
}

set lines [concat $details [list ""] $lines]
lappend lines "[expr {$failures ? "FAIL" : "PASS"}] Gray pointer spread at most $spread_limit ns, [dict size $buses] buses, $level, $mode, $corner, arrivals at the first stages in ns"
set report [open $reports/$name.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$failures} {
  exit 1
}
