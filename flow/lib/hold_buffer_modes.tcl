source flow/lib/common.tcl

# buffers of the hold repair, one name a line
set list [open $::env(HOLD_BUFFERS)]
set names [regexp -all -inline {\S+} [read $list]]
close $list
if {![llength $names]} {
  error "$::env(HOLD_BUFFERS) names no cell"
}
if {[info exists ::env(HOLD_LOG)]} {
  set log [open $::env(HOLD_LOG)]
  set inserted [regexp -all -inline {Inserted (\d+) hold buffers} [read $log]]
  close $log
  if {[llength $inserted] != 2 || [lindex $inserted 1] != [llength $names]} {
    error "$::env(HOLD_LOG) does not report [llength $names] hold buffers in one repair"
  }
}

read_libraries typ
read_db $results/final.odb
set ::clock_tree_built 1
read_spef -name extracted $results/final.spef

# both modes on the typical libraries
foreach mode {func shift} {
  read_sdc -mode $mode $::env(SDC_[string toupper $mode])
  define_scene $mode -mode $mode -liberty $::env(LIBS_TYP) -spef extracted
  set_mode $mode
  propagate_clocks
}

# the cells named
set block [ord::get_db_block]
foreach name $names {
  if {[$block findInst $name] eq "NULL"} {
    error "$name is not in $results/final.odb"
  }
  set cell [get_property [get_cells $name] liberty_cell]
  if {![get_property $cell is_buffer]} {
    error "$name is a [get_property $cell name], not a buffer"
  }
}

proc timed_endpoints {pin mode} {
  set found {}
  foreach end [find_timing_paths -through $pin -path_delay min_max -scenes $mode \
                 -group_path_count 100000 -endpoint_path_count 1] {
    lappend found [get_property $end endpoint]
  }
  return [lsort -unique $found]
}

proc scan_data_pin {pin} {
  return [expr {![get_property $pin is_port] && [get_property [get_property $pin liberty_port] name] eq "SCD"}]
}

# The cells' Liberty puts no condition on the setup and hold checks of SCD, so the timer keeps them in functional
# mode although the scan enable at 0 never selects SCD. A path to such a pin therefore does not make a buffer
# functional here.
proc held_scan_data_pin {pin} {
  if {![scan_data_pin $pin]} {
    return 0
  }
  foreach other [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property [get_property $other liberty_port] name] eq "SCE"} {
      return [expr {[sta::pin_sim_logic_value $other] eq "0"}]
    }
  }
  return 0
}

# verdict by mode
set counts [dict create func 0 shift 0 untimed 0]
set scan_only 0
set scan_single 0
set shift_area 0.0
set shift_leakage 0.0
foreach name $names {
  set pin [get_pins $name/X]
  set_mode func
  set func_ends [timed_endpoints $pin func]
  set functional 0
  foreach end $func_ends {
    if {![held_scan_data_pin $end]} {
      set functional 1
      break
    }
  }
  set_mode shift
  set shift_ends [timed_endpoints $pin shift]

  if {$functional} {
    set verdict func
  } elseif {[llength $shift_ends]} {
    set verdict shift
    set cell [get_property [get_cells $name] liberty_cell]
    set shift_area [expr {$shift_area + [get_property $cell area]}]
    set power [sta::instance_power [get_cells $name] [sta::find_scene func]]
    set shift_leakage [expr {$shift_leakage + [lindex $power 2]}]
  } else {
    set verdict untimed
  }
  dict incr counts $verdict

  set ends [lsort -unique [concat $func_ends $shift_ends]]
  set scan_ends 0
  foreach end $ends {
    incr scan_ends [scan_data_pin $end]
  }
  if {[llength $ends] && $scan_ends == [llength $ends]} {
    incr scan_only
    if {[llength $ends] == 1} {
      incr scan_single
    }
  }
  puts [format "%-10s %-14s %-8s endpoints %d, scan data %d" $name [get_property [get_cells $name] ref_name] \
          $verdict [llength $ends] $scan_ends]
}

# totals
puts "hold buffers: [llength $names]"
puts "timed in functional mode: [dict get $counts func]"
puts "timed in shift mode only: [dict get $counts shift]"
puts "timed in neither mode: [dict get $counts untimed]"
puts [format "shift only, typical corner: area %.2f um2, leakage %.2f nW" $shift_area [expr {$shift_leakage * 1e9}]]
puts "endpoints all scan data pins: $scan_only, of which a single endpoint: $scan_single"
