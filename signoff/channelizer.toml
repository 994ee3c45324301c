# the top at the 137.5 MHz speed grade
include = ["signoff/channelizer.limits.toml", "signoff/channelizer.common.toml"]
design = "designs/channelizer.json"

[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/lane_slow.lib", typical = "build/lane/lane_typ.lib", fast = "build/lane/lane_fast.lib" }
report = "build/signoff/lane/report.json"

[[mode]]
name = "func"
sdc = ["constraints/channelizer.func.sdc"]
vars = { CORE_PERIOD = "7.2727", CORE_UNCERTAINTY = "0.2182", RX_PERIOD = "14.5454", RX_UNCERTAINTY = "0.4364" }

[[mode]]
name = "shift"
sdc = ["constraints/channelizer.shift.sdc"]
