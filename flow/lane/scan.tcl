# two chains, the west and the east half of the flops, each from the north edge to the south edge
set halves [split_by_position [scan_flops] 2 x]
foreach chain {0 1} {
  set flops [end_off_synchronizer [scan_order [lindex $halves $chain] $scan_band]]
  stitch_chain $chain scan_in\[$chain\] scan_out\[$chain\] [list $flops]
}
