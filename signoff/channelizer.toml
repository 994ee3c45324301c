include = "signoff/channelizer.limits.toml"
design = "designs/channelizer.json"
patience = 3

[files]
synth = "build/channelizer/synth.v"
def = "build/channelizer/final.def"
gds = "build/channelizer/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/lane_slow.lib", typical = "build/lane/lane_typ.lib", fast = "build/lane/lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/channelizer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channelizer.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "both resets are asynchronous and released by a two-stage synchronizer in each domain they reach"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed and the pins drive the registers directly"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
