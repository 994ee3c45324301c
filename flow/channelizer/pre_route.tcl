source $::env(BLOCK_DIR)/reset_budget.tcl

# port buffers
# An input port that runs straight into a lane, as the lane scan inputs do, gets a buffer beside its pin and
# repeaters at even steps to the lane's pin, which neither placement nor repair gives it, since case analysis holds
# the scan inputs constant in func.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  set lane_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
      set lane_pin $iterm
    }
  }
  if {$lane_pin eq ""} continue
  set from [$bterm getBBox]
  set to [$lane_pin getBBox]
  set x0 [expr {([$from xMin] + [$from xMax]) / 2}]
  set y0 [expr {([$from yMin] + [$from yMax]) / 2}]
  set x1 [expr {([$to xMin] + [$to xMax]) / 2}]
  set y1 [expr {([$to yMin] + [$to yMax]) / 2}]
  set steps [expr {max(1, int(ceil([microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] / $port_repeater_spacing)))}]
  set base port_buffer_[string map {[ _ ] {}} [$bterm getName]]
  set source $net
  for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set buffer [new_cell $port_buffer_cell ${base}_$step [list $x $y]]
    set output [new_net ${base}_net_$step]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    set source $output
    incr port_buffers
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
}
puts "ports: $port_buffers buffers on input ports that reach a lane directly"

# Antenna diodes at the lanes' inputs come from the antenna repair after global routing alone: the lane's view gives
# each input pin its gate area and each pin its partial metal areas inside the lane, so the repair and the routed
# check judge the whole net, and a diode stands only where the ratio needs one (release 1.4 put one beside each of
# the 324 input pins).
legalize
global_connect

# weak drivers of long nets
# The bands' long nets came out of placement with the smallest buffers and edges near a nanosecond, which the
# library's limits allow and setup cannot afford. A sharper limit for this repair sizes and buffers them again.
# The repair also takes the test mode net, the scan enable's port net to its planned tree and the scan inputs' nets
# to their chains' first flops, which case analysis holds constant and would leave out; they carry edges in shift.
# The wires are estimated with the case analysis lifted, since the estimate leaves a constant net without wires.
set held_inputs [get_ports {test_mode scan_en scan_in[*]}]
unset_case_analysis $held_inputs
estimate_parasitics -placement
set_max_transition $repair_slew [current_design]
repair_design
set_case_analysis 0 $held_inputs
share_ties $tie_fanout $tie_distance $tie_keep
legalize

# hold cells
# The beam inputs are held to 0.8 ns after the rx pin while their registers see the pin's edge about 1.1 ns late at
# the slow corner, so each needs some 0.5 ns of delay in the crowded rows under the pins. Delay cells give it in
# less area than buffers.
unset_dont_use $hold_cells
