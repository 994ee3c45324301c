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
