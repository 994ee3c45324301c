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

[[coverage.exclude]]
module = "core_registers"
text = ["end else if (mismatch_event) begin", "if (mismatch_count != 16'hFFFF) begin"]
reason = "a shadow mismatch needs a fault inside a lane. The lanes share strobe, frame marker and coefficients, and the spare takes the shadowed port for TAPS + 4 frames before its compared frame, which covers the TAPS input frames and the lane latency behind it."

[[coverage.exclude]]
module = "remap_sequencer"
text = ["if (!frame_equal) begin"]
reason = "a rotation compare disagrees only on a fault inside a lane, because the spare has taken the shadowed port's samples for TAPS + 4 frames, more than the TAPS input frames and the lane latency that the compared frame depends on"

[[coverage.exclude]]
module = "remap_sequencer"
text = ["default: begin"]
reason = "the state register is reset to idle and only ever loaded with the five state codes, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "elastic_buffer"
text = ["default: begin"]
reason = "the read state is reset to wait and only ever loaded with wait, flow or flush, so the fourth code never occurs"

[[coverage.exclude]]
module = "lane_history"
text = ["end else if (age < TAPS) begin"]
reason = "with TAPS = 8 the ages 0 to 7 of both halves are all below TAPS, and the other arm serves TAPS = 6"
