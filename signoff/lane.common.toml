# The lane's sign-off configuration shared by both speed grades: the built files, the SRAM, the shift mode's
# port budgets, crossings, scan, coverage and own benches. signoff/lane.toml and signoff/lane_150.toml add the
# grade's limits, design description, modes and functional port budgets.

[files]
synth = "build/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the lane reset is asynchronous and released by the lane's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronizer is bypassed and the pin drives the registers directly"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[coverage.exclude]]
module = "lane_history"
text = ["end else if (age < TAPS) begin"]
reason = "with TAPS = 8 the ages 0 to 7 of both halves are all below TAPS, and the other arm serves TAPS = 6"

[[extra_bench]]
top = "reset_pulse_tb"
files = ["tb/reset_pulse_tb.sv", "rtl/revision_code.sv"]
plusargs = ["+test=reset_pulse"]

[[extra_bench]]
top = "lane_release_tb"
files = ["tb/lane_release_tb.sv"]
plusargs = ["+release=126", "+release=127", "+release=128", "+release=161"]
