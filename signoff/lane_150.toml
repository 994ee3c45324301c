# the lane at the 150 MHz speed grade, on the same built files
include = ["signoff/lane_150.limits.toml", "signoff/lane.common.toml"]
design = "designs/lane_150.json"

[[mode]]
name = "func"
sdc = ["constraints/lane.func.sdc"]
vars = { CORE_PERIOD = "6.6667", CORE_UNCERTAINTY = "0.2" }

[[mode]]
name = "shift"
sdc = ["constraints/lane.shift.sdc"]

# half of the period on each side of a lane port, which is registered on both sides; the inputs' hold budget of
# 0.05 ns is the top's to keep, which the flat boundary hold check shows
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 3.3333]
output_ns = [0.0, 3.3333]
