source flow/lib/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set lane_module lane
set partitioned [expr {$block_name ne $lane_module}]

# DEVELOP=1 lets the block's own wires go without parasitics, for trials on a placed netlist before it is routed.
set develop [expr {[info exists ::env(DEVELOP)] && $::env(DEVELOP) eq "1"}]

# inputs
set sdc $::env(SDC_[string toupper $mode])
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set inputs [list NETLIST $::env(NETLIST) SDC $sdc]
if {!$develop || $spef ne ""} {
  lappend inputs SPEF $spef
}
if {$partitioned} {
  lappend inputs LANE_NETLIST $::env(LANE_NETLIST) LANE_SPEF $::env(LANE_SPEF)
}
foreach {input path} $inputs {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    error "missing input $input: '$path'"
  }
}

# design
read_kit
read_libraries $corner
if {[llength [get_lib_cells -quiet */$lane_module]]} {
  error "a timing view of $lane_module is loaded, but the lanes must be linked from their netlist"
}
read_verilog $::env(NETLIST)
if {$partitioned} {
  read_verilog $::env(LANE_NETLIST)
}
link_design -hier $block_name

# The hierarchy keeps the first lane as module lane and renames the others' copies (lane_u_lane1 and so on).
set lanes {}
if {$partitioned} {
  foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
    set module [get_property $cell ref_name]
    if {$module eq $lane_module || [string match ${lane_module}_* $module]} {
      lappend lanes [get_full_name $cell]
    }
  }
  if {![llength $lanes]} {
    error "no $lane_module instance in $block_name"
  }
  foreach lane $lanes {
    if {![llength [get_cells -quiet $lane/*]]} {
      error "$lane holds no cells"
    }
  }
}
set level [expr {$partitioned ? "$block_name with [llength $lanes] lanes" : $block_name}]
puts "flat: $level ([join $lanes { }]), $mode, $corner"

# parasitics and constraints
# The parasitics are read again after the constraints, because a load that the constraints set later is timed wrongly
# until then, and the port budgets of the constraints count from clock arrivals with parasitics.
proc read_parasitics {} {
  if {$::spef ne ""} {
    read_spef $::spef
  }
  foreach lane $::lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}

read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
propagate_clocks
read_parasitics

# Leaf loads of a net, inside the lanes too. With the hierarchy kept, a net may list a lane's port in place of the pins
# inside, and the timer's fanout queries stop at that port, so the walk goes down by the port's own net.
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[net_loads [get_nets [get_full_name $pin]]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# every loaded net annotated
# The report lists drivers, and a driver whose net has no load (an output left open) needs no parasitics. A net
# that leaves a lane counts as loaded.
# In a trial run the block's own nets may lack them, those that cross a lane's edge included, but never a net inside a lane.
set lane_ports {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    dict set lane_ports [get_full_name $pin] 1
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed 0
set counted 0
set excused 0
set faults {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) } $line -> count]} {
    incr counted $count
    continue
  }
  if {$line eq ""} continue
  incr listed
  set driver [get_pins -quiet $line]
  if {![llength $driver]} {
    set driver [get_ports -quiet $line]
  }
  if {![llength $driver]} {
    error "annotation report names no pin or port: $line"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} continue
  set net_name [get_full_name $net]
  set crossing [dict exists $lane_ports $net_name]
  set inside [expr {!$crossing && [lsearch [lmap lane $lanes {string match $lane/* $net_name}] 1] >= 0}]
  if {!$crossing && ![llength [net_loads $net]]} {
    if {$inside || ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} continue
  }
  if {$develop && !$inside} {
    incr excused
  } else {
    lappend faults $line
  }
}
if {$listed != $counted} {
  error "annotation report lists $listed drivers where it counts $counted"
}
puts "annotation: $counted drivers without full parasitics, [expr {[llength $faults] + $excused}] of them loaded, $excused allowed in a trial"
if {[llength $faults]} {
  puts "loaded nets without parasitics, by driver: [join [lrange $faults 0 19] { }]"
  error "[llength $faults] loaded nets lack parasitics"
}
