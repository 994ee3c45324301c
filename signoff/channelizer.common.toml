# The top's sign-off configuration shared by both speed grades: the built files, the SRAM, crossings, scan,
# coverage and own benches. signoff/channelizer.toml and signoff/channelizer_150.toml add the grade's limits,
# design description, modes and the lane's views with the lane's sign-off run at that grade.

patience = 3

# The synthesized netlist that equiv compares the final one with; -D synth=PATH names another, such as release 1.4's
# patched synthesis (make release14-equiv).
[vars]
synth = "build/channelizer/synth.v"

[files]
synth = "$synth"
def = "build/channelizer/final.def"
gds = "build/channelizer/final.gds"

# The kit's extra rules run on one core and had not finished on the top after 50 minutes (run S1), where the
# main deck runs in tiles; the sign-off command leaves them out at a release over 10,000 cells as well.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[crossing]]
scheme = "other"
from = ["rst_n", "u_apb_slave.reset_control"]
to = ["u_lane*.rst_n"]
modes = ["func"]
reason = "each lane releases its reset input through its own two-stage synchronizer, which the lane's own crossing check covers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn", "u_apb_slave.reset_control"]
modes = ["func"]
reason = "both resets are asynchronous and released by a two-stage synchronizer in each domain they reach"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed and the pins drive the registers directly"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch stands where a scan chain changes clock and holds the bit for half a cycle of the launching clock; its output reaches only scan inputs, which scan_en = 0 deselects in func"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_elastic_buffer.read_gray", "g_port[*].u_elastic_buffer.write_gray"]
reason = "the elastic buffers' pointers cross in Gray code, one bit changing a step, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.bus_request"]
gated_by = ["core_sync_rst_n"]
reason = "the request of the APB crossing is a level held until the core side has seen it, through a two-stage synchronizer that the core side clears in step with its clock, by the core reset's second synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.core_ready"]
gated_by = ["u_apb_slave.u_core_reset_sync.stage2"]
reason = "the core's ready level is held until the APB side has seen it, through a two-stage synchronizer with no reset; the core reset as the APB domain's synchronizer gives it clears the ready level at the synchronizer's input, so that the APB side sees the core go into reset only at its own clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.bus_acknowledge", "g_port[*].u_elastic_buffer.read_ready"]
reason = "the acknowledge of the APB crossing and the ready levels of the elastic buffers are levels held until the other side has seen them, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.bus_address", "u_apb_slave.bus_write", "u_apb_slave.bus_write_data"]
reason = "the APB side holds address, direction and write data from the request until the acknowledge, and the core reads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.bus_refused", "u_core_registers.bus_read_data"]
to = ["u_apb_slave.apb_prdata", "u_apb_slave.apb_pslverr"]
reason = "the core holds the read data and the refusal from the acknowledge until the next request, and the APB side takes them only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_elastic_buffer.storage"]
to = ["g_port[*].u_elastic_buffer.read_frame", "g_port[*].u_elastic_buffer.read_i", "g_port[*].u_elastic_buffer.read_q"]
reason = "an elastic buffer word is read only once the synchronized write pointer shows it written, and is not written again before the synchronized read pointer has passed it"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word-addressed, so the byte-address bits reach no logic"

[[coverage.exclude]]
module = "core_registers"
text = ["end else if (mismatch_event && !frames_full) begin", "if (mismatch_count != 16'hFFFF) begin"]
reason = "a shadow mismatch needs a fault inside a lane. The lanes share strobe, frame marker and coefficients, and the spare takes the shadowed port for TAPS + 4 frames before its compared frame, which covers the TAPS input frames and the lane latency behind it. The own bench tb/shadow_tb.sv (make shadow-check) forces a lane's input to make the disagreement and covers these lines."

[[coverage.exclude]]
module = "remap_sequencer"
text = ["if (!frame_equal) begin"]
reason = "a rotation compare disagrees only on a fault inside a lane, because the spare has taken the shadowed port's samples for TAPS + 4 frames, more than the TAPS input frames and the lane latency that the compared frame depends on. The own bench tb/shadow_tb.sv (make shadow-check) forces the disagreement."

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

[[extra_bench]]
top = "top_read_hold_tb"
files = ["tb/top_read_hold_tb.sv"]
plusargs = ["+apb_phase_ns=21.3", "+apb_phase_ns=3.9"]
