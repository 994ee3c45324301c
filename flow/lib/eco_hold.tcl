source flow/lib/common.tcl

# hold ECO on the routed database, one mode a session
# Repairs on global routes leave a few hold misses of some tens of picoseconds once the wires are extracted. They are
# repaired here on the extracted wires, and only the touched nets are routed again.
read_corners
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $::env(MODE)])
propagate_clocks
source $::env(WIRE_RC)
set_dont_use $::env(DONT_USE)
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
read_spef $results/final.spef
report_worst_slack -min

remove_fillers
set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
set_hold_margins [dict get $eco_hold_margins $::env(MODE)] $::env(SDC_[string toupper $::env(MODE)]) eco_hold_margin_pins
# Output ports with a margin of their own in a mode, in the flow's session only: their minimum output delay, against
# the core clock's mean arrival as the SDC gives it, is lowered by the difference to the mode's margin, so that the
# repair pads them that much further.
if {[info exists eco_hold_port_margins] && [dict exists $eco_hold_port_margins $::env(MODE)]} {
  lassign [dict get $eco_hold_port_margins $::env(MODE)] patterns margin minimum
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "hold margins: $patterns match no port"
  }
  set extra [expr {$margin - [dict get $eco_hold_margins $::env(MODE)]}]
  set_output_delay {*}[at_mean_arrival core_clk] -min [expr {$minimum - $extra}] $ports
  puts [format "hold margins: %d output ports at %.3f ns, the others at %.3f ns" [llength $ports] $margin \
    [dict get $eco_hold_margins $::env(MODE)]]
}
repair_hold_timing -hold_margin [dict get $eco_hold_margins $::env(MODE)]
legalize
global_route -end_incremental
filler_placement $filler_cells
global_connect
check_placement -verbose

# the touched nets
detailed_route -output_drc $reports/eco_$::env(MODE)_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_$::env(MODE)_antenna.rpt
save_stage final
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
