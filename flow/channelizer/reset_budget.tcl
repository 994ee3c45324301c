# reset inputs of the lanes, for the layout alone
# The constraints bound rst_n, and the core soft reset bit from the APB clock, with set_max_delay
# -ignore_clock_latency to the registers that they reset. Over the
# lanes' views the path ends at a lane's rst_n pin, whose setup arc folds in the lane's clock insertion, so that the
# layout saw about a nanosecond of slack there that flat timing does not give (integration notes, Timing views).
# Placement, the trees and the route's repairs therefore time the path to a lane's rst_n pin against the period less
# lane_reset_inside (setup.tcl): the lane's own path from that pin to its reset synchronizer and the synchronizer's
# recovery time. The sign-off constraints are not changed; the flat checks time the path as built.
set lane_reset_pins [get_pins -of_objects [get_cells -filter "ref_name == $lane_master" *] -filter "name == rst_n"]
if {[llength $lane_reset_pins] != 4} {
  error "reset budget: [llength $lane_reset_pins] lane reset pins found, where the top has 4"
}
set lane_reset_budget [expr {$::env(CORE_PERIOD) - $lane_reset_inside}]
set_max_delay $lane_reset_budget -ignore_clock_latency -from [get_ports rst_n] -to $lane_reset_pins
set_max_delay $lane_reset_budget -ignore_clock_latency -from [get_clocks apb_pclk] -to $lane_reset_pins
puts "reset budget: rst_n and the core soft reset to the lanes' rst_n pins within [format %.4f $lane_reset_budget] ns"
