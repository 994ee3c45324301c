# the top at the 150 MHz speed grade, on the same built files, with the lane's run at 150 MHz
include = ["signoff/channelizer_150.limits.toml", "signoff/channelizer.common.toml"]
design = "designs/channelizer_150.json"

[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/lane_slow.lib", typical = "build/lane/lane_typ.lib", fast = "build/lane/lane_fast.lib" }
report = "build/signoff/lane_150/report.json"

[[mode]]
name = "func"
sdc = ["constraints/channelizer.func.sdc"]
vars = { CORE_PERIOD = "6.6667", CORE_UNCERTAINTY = "0.2", RX_PERIOD = "13.3333", RX_UNCERTAINTY = "0.4" }

[[mode]]
name = "shift"
sdc = ["constraints/channelizer.shift.sdc"]
