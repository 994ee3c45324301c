# port buffers
# An input port that runs straight into a lane, as the lane scan inputs do, gets a buffer beside its pin, which
# placement did not give it, so that the wire to the lane has a driver that repair can size.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  set reaches_lane 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
      set reaches_lane 1
    }
  }
  if {!$reaches_lane} continue
  set box [$bterm getBBox]
  set name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
  set buffer [new_cell $port_buffer_cell $name [list [$box xMin] [$box yMin]]]
  set inner [new_net ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  incr port_buffers
}
puts "ports: $port_buffers input ports that reach a lane directly given a buffer"

# antenna diodes at the lanes' inputs
# The lanes' view carries no gate area, so the router cannot see the gates that a long top net reaches inside a lane.
# A diode beside each input pin protects them.
set diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    set box [$iterm getBBox]
    set diode [new_cell sg13g2_antennanp lane_pin_diode_$diode_count \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [dbu 4.0]}]]]
    [$diode findITerm A] connect [$iterm getNet]
    incr diode_count
  }
}
puts "antenna: $diode_count diodes at lane inputs"
split_macro_ties
legalize
global_connect

# weak drivers of long nets
# The bands' long nets came out of placement with the smallest buffers and edges near a nanosecond, which the
# library's limits allow and setup cannot afford. A sharper limit for this repair sizes and buffers them again.
# The repair also takes the test mode net, which case analysis holds constant and would leave it out of.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
set_max_transition $repair_slew [current_design]
repair_design
set_case_analysis 0 [get_ports test_mode]
legalize

# hold cells
# The beam inputs are held to 0.8 ns after the rx pin while their registers see the pin's edge about 1.1 ns late at
# the slow corner, so each needs some 0.5 ns of delay in the crowded rows under the pins. Delay cells give it in
# less area than buffers.
unset_dont_use $hold_cells
