# the lane at the 137.5 MHz speed grade
include = ["signoff/lane.limits.toml", "signoff/lane.common.toml"]
design = "designs/lane.json"

[[mode]]
name = "func"
sdc = ["constraints/lane.func.sdc"]
vars = { CORE_PERIOD = "7.2727", CORE_UNCERTAINTY = "0.2182" }

[[mode]]
name = "shift"
sdc = ["constraints/lane.shift.sdc"]

# half of the period on each side of a lane port, which is registered on both sides; the inputs' hold budget of
# 0.05 ns is the top's to keep, which the flat boundary hold check shows
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 3.6364]
output_ns = [0.0, 3.6364]
