# latency matching again
# The taps' trees run long wires, which come out faster on global routes than the placement estimate made them.
source flow/channelizer/matching.tcl
match_groups global_routing route
match_shift_clocks global_routing route
legalize
