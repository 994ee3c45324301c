--- a/tb/channelizer_tb.sv
+++ b/tb/channelizer_tb.sv
@@ -10,7 +10,7 @@
   localparam int FRAME_CYCLES = 64;
   localparam int WORDS = 64;
   localparam int SAMPLES = PORTS * FRAMES * BINS;
-  localparam logic [31:0] ID_VALUE = 32'h43484E01;
+  localparam logic [31:0] ID_VALUE = 32'h43484E02;
 
   // register map
   localparam logic [11:0] REG_ID = 12'h000;
@@ -28,9 +28,11 @@
   localparam logic [11:0] REG_ECC_DOUBLE = 12'h124;
   localparam logic [11:0] REG_ALIGN_LOST = 12'h128;
   localparam logic [11:0] REG_SHADOW_MISMATCH = 12'h12C;
+  localparam logic [11:0] REG_SHADOW_FRAMES = 12'h130;
 
   localparam logic [31:0] CTRL_RUN = 32'h1;
   localparam logic [31:0] CTRL_ROTATE = 32'h2;
+  localparam logic [31:0] CTRL_HOLD = 32'h4;
   localparam logic [31:0] REMAP_START = 32'h100;
   localparam logic [31:0] REMAP_FORCE = 32'h200;
 
@@ -804,6 +806,129 @@
     return 32'((spare << 4) | (lane0 << 6) | (lane1 << 8) | (lane2 << 10));
   endfunction
 
+  // held rotation
+  localparam logic [2:0] ROTATION_FILL = 3'd1;
+  localparam logic [2:0] ROTATION_COMPARE = 3'd2;
+
+  task automatic wait_remap_state(input logic [2:0] state, input int limit_frames, input string what);
+    logic [31:0] data;
+    real         limit_ns;
+    limit_ns = $realtime + limit_frames * frame_ns;
+    do read_reg(REG_REMAP, data);
+    while (data[6:4] !== state && $realtime < limit_ns);
+    if (data[6:4] !== state)
+      fail($sformatf("%s: REMAP state not %0d within %0d frames (REMAP %h)", what, state, limit_frames, data));
+  endtask
+
+  // a held rotation decides once a frame, so the count since a clearing write follows the time
+  task automatic check_held(input int frames, input string what);
+    logic [31:0] data;
+    real         cleared_ns;
+    real         elapsed;
+    write_reg(REG_SHADOW_FRAMES, '0);
+    cleared_ns = $realtime;
+    for (int i = 1; i <= frames; i++) begin
+      wait_frames(1);
+      expect_reg(REG_REMAP, 32'h170, 32'h020, $sformatf("%s: REMAP %0d frames on", what, i));
+    end
+    read_reg(REG_SHADOW_FRAMES, data);
+    elapsed = ($realtime - cleared_ns) / frame_ns;
+    if (real'(data) < elapsed - 1.0 || real'(data) > elapsed + 1.0)
+      fail($sformatf("%s: SHADOW_FRAMES counts %0d frames in %0.2f frames of held rotation", what, data, elapsed));
+    expect_reg(REG_SHADOW_MISMATCH, 32'h0003ffff, '0, $sformatf("%s: SHADOW_MISMATCH", what));
+  endtask
+
+  task automatic check_count_since(input logic [31:0] first, input real first_ns, input logic [31:0] count,
+                                   input bit held_port, input string what);
+    real elapsed;
+    elapsed = ($realtime - first_ns) / frame_ns;
+    if (held_port && count !== first)
+      fail($sformatf("%s: SHADOW_FRAMES went from %0d to %0d while the held port was out", what, first, count));
+    if (!held_port && (real'(count - first) < elapsed - 1.0 || real'(count - first) > elapsed + 1.0))
+      fail($sformatf("%s: SHADOW_FRAMES counts %0d frames in %0.2f frames", what, count - first, elapsed));
+  endtask
+
+  // A link reset takes its port out of both compared lanes, so a rotation held on that port compares
+  // invalid frames, which SHADOW_FRAMES leaves out, from the stream's stop to its return. An outage of
+  // another port leaves the count running.
+  task automatic link_outage(input int p, input bit held_port, input string what);
+    logic [31:0] first;
+    logic [31:0] data;
+    real         first_ns;
+    bit          error;
+    int          waits;
+    longint      seen;
+    longint      limit;
+    mark_window();
+    write_reg(REG_RESET_CTRL, 32'(1 << (p + 1)));
+    wait_stopped(p, 6, what);
+    read_reg(REG_SHADOW_FRAMES, first);
+    first_ns = $realtime;
+    wait_frames(1);
+    write_reg(REG_RESET_CTRL, '0);
+    apb_transfer(1'b0, REG_SHADOW_FRAMES, '0, data, error, waits);
+    if (error) fail($sformatf("%s: SHADOW_FRAMES read right after the link reset refused", what));
+    check_count_since(first, first_ns, data, held_port, $sformatf("%s, first read after the reset", what));
+
+    // read again as the stream's first frame leaves, before that frame's compare ends
+    seen = last_start[p];
+    limit = cycle + fill_frames() * FRAME_CYCLES;
+    wait (last_start[p] != seen || cycle >= limit);
+    read_reg(REG_SHADOW_FRAMES, data);
+    check_count_since(first, first_ns, data, held_port, $sformatf("%s, at the stream's return", what));
+    wait_flowing(3'(1 << p), 2, fill_frames(), what);
+    check_window(3'b111 & ~3'(1 << p), $sformatf("%s, other streams", what));
+    if (gaps[p] == 0) fail($sformatf("%s: the stream shows no gap", what));
+    expect_reg(REG_REMAP, 32'h170, 32'h020, $sformatf("%s: REMAP", what));
+  endtask
+
+  task automatic start_held(input string what);
+    logic [31:0] data;
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    wait_remap_state(ROTATION_COMPARE, TAPS + 8, what);
+    wait_frames(2);
+    read_reg(REG_SHADOW_FRAMES, data);
+    if (data == 0) fail($sformatf("%s: SHADOW_FRAMES still 0 two frames into the compare", what));
+  endtask
+
+  // Clearing writes swept over a compare decision. Each write starts on the APB edge 58 periods
+  // (2320 ns) after the last one's, which is 7.26 ns short of five frames, so it lands one core cycle
+  // earlier in its frame, and the count has grown to about four in between. The read that follows
+  // ends before the next decision and must give 0 or 1. A larger count means that the write lost to a
+  // decision in its own cycle.
+  localparam int SWEEP_START = -5;
+  localparam real APB_PERIOD_NS = 40.0;
+
+  real apb_edge_ns = 0.0;
+
+  always @(posedge apb_pclk) apb_edge_ns = $realtime;
+
+  task automatic sweep_clear(input int steps, input string what);
+    logic [31:0] data;
+    real         edge_ns;
+    int          zeros;
+    int          ones;
+    string       reads;
+    edge_ns = (real'(last_start[0] + 2 * FRAME_CYCLES) + real'(SWEEP_START)) * period_ns;
+    edge_ns = apb_edge_ns + APB_PERIOD_NS * $ceil((edge_ns - apb_edge_ns) / APB_PERIOD_NS);
+    zeros = 0;
+    ones = 0;
+    reads = "";
+    for (int i = 0; i < steps; i++) begin
+      #(edge_ns - APB_PERIOD_NS / 2.0 - $realtime);
+      write_reg(REG_SHADOW_FRAMES, 32'hffffffff);
+      read_reg(REG_SHADOW_FRAMES, data);
+      reads = {reads, data > 9 ? "+" : $sformatf("%0d", data)};
+      if (data == 0) zeros++;
+      else if (data == 1) ones++;
+      else fail($sformatf("%s: SHADOW_FRAMES reads %0d right after a clearing write, step %0d", what, data, i));
+      edge_ns += 58 * APB_PERIOD_NS;
+    end
+    $display("%s: reads %s, one core cycle earlier each step", what, reads);
+    if (zeros == 0 || ones == 0) fail($sformatf("%s: the sweep never crossed a decision", what));
+    expect_reg(REG_REMAP, 32'h170, 32'h020, $sformatf("%s: REMAP", what));
+  endtask
+
   // runs
   task automatic run_workload();
     longint      start_cycle;
@@ -813,7 +938,10 @@
     real         limit_ns;
     longint      compare_start;
     logic [31:0] data;
+    logic [31:0] count;
     int          rotation_seen;
+    real         cleared_ns;
+    real         visits;
     wander_samples = '{2.0, -2.0, 2.0};
     wander_start_ns = '{1.0e12, 1.0e12, 1.0e12};
     start_up(CTRL_RUN | CTRL_ROTATE, 3'b111);
@@ -824,6 +952,8 @@
     for (int p = 0; p < PORTS; p++) start_samples[p] = samples[p];
 
     // rotation stays busy in the background
+    write_reg(REG_SHADOW_FRAMES, '0);
+    cleared_ns = $realtime;
     rotation_seen = 0;
     for (int i = 0; i < 40; i++) begin
       wait_frames(2);
@@ -847,6 +977,11 @@
     $display("workload: %0d cycles, %0d frames on each stream", cycle - start_cycle, window_frames[0]);
     if (worst > 2.0) fail($sformatf("%0.4f core cycles per sample, above 2.0", worst));
     if (rotation_seen == 0) fail("the spare never showed a rotation state with CTRL.rotate set");
+    read_reg(REG_SHADOW_FRAMES, count);
+    visits = ($realtime - cleared_ns) / ((TAPS + 5) * frame_ns);
+    $display("workload: SHADOW_FRAMES counts %0d rotation compares in %0.2f port visits", count, visits);
+    if (real'(count) < visits - 1.0 || real'(count) > visits + 1.0)
+      fail($sformatf("workload: SHADOW_FRAMES counts %0d rotation compares in %0.2f port visits", count, visits));
     check_counters('0, "workload");
     expect_reg(REG_SHADOW_MISMATCH, 32'h0000ffff, '0, "workload: SHADOW_MISMATCH");
     expect_reg(REG_STATUS, 32'h1fff, 32'h100f | lanes_status(3, 0, 1, 2), "workload: STATUS");
@@ -865,8 +1000,10 @@
     while (cycle < compare_start + 8) @(posedge core_clk);
     write_reg(REG_CTRL, CTRL_RUN);
     expect_reg(REG_REMAP, 32'h770, '0, "rotate cleared in the compare: REMAP");
+    read_reg(REG_SHADOW_FRAMES, count);
     wait_frames(2);
     expect_reg(REG_REMAP, 32'h770, '0, "rotate cleared in the compare: REMAP two frames on");
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, count, "rotate cleared in the compare: SHADOW_FRAMES two frames on");
     check_window(3'b111, "rotate cleared in the compare");
     expect_reg(REG_SHADOW_MISMATCH, 32'h0003ffff, '0, "rotate cleared in the compare: SHADOW_MISMATCH");
   endtask
@@ -900,8 +1037,38 @@
                      what, data, port, spare, lane_before));
   endtask
 
+  task automatic core_reset_pulse(input string what);
+    core_reset_begin();
+    write_reg(REG_RESET_CTRL, 32'h1);
+    wait_frames(1);
+    write_reg(REG_RESET_CTRL, '0);
+    wait_core_state(what);
+    core_reset_end();
+  endtask
+
+  // a remap stops the rotation, which fills its port anew once the remap is done
+  task automatic remap_while_held(input int port, input bit force_switch, input int spare, input int lane_before,
+                                  input string what);
+    logic [31:0] earlier;
+    logic [31:0] data;
+    read_reg(REG_SHADOW_FRAMES, earlier);
+    mark_window();
+    remap_port(port, force_switch, spare, lane_before, what);
+    read_reg(REG_SHADOW_FRAMES, data);
+    if (data > earlier + 1)
+      fail($sformatf("%s: SHADOW_FRAMES went from %0d to %0d over the remap", what, earlier, data));
+    expect_reg(REG_REMAP, 32'h170, 32'h010, $sformatf("%s: REMAP after the remap", what));
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, what);
+    check_held(2, what);
+    check_window(3'b111, what);
+  endtask
+
   task automatic run_remap();
-    longint spare_since;
+    longint      spare_since;
+    longint      compare_start;
+    logic [31:0] count;
+    logic [31:0] data;
+    real         fill_ns;
 
     // set B, under which stream 2 has a frame that exercises the low accumulator bits of a lane
     active_set = 1;
@@ -929,6 +1096,66 @@
     expect_reg(REG_STATUS, 32'h1fff, 32'h100f | lanes_status(1, 2, 0, 3), "remap: final STATUS");
     expect_reg(REG_SHADOW_MISMATCH, 32'h0000ffff, '0, "remap: SHADOW_MISMATCH");
     check_counters('0, "remap");
+
+    // a held rotation from a core reset, which puts the rotation back on port 0
+    core_reset_pulse("remap: core reset");
+    write_reg(REG_CTRL, CTRL_RUN);
+    wait_status(0, 1'b1, 40, "remap: acquisition after the core reset");
+    wait_flowing(3'b111, 2, fill_frames(), "remap: restart");
+    start_held("hold on port 0");
+    check_held(3, "hold on port 0");
+
+    // hold cleared in a compare moves the rotation on to port 1 at the next boundary
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    wait_remap_state(ROTATION_FILL, 2, "hold cleared in a compare");
+
+    // hold set in the fill holds the port being filled
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    expect_reg(REG_REMAP, 32'h170, 32'h010, "hold set in a fill: REMAP");
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, "hold set in a fill");
+    check_held(3, "hold set in a fill");
+
+    // rotate cleared while held stops the rotation and its count, and set again fills port 1 anew
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_HOLD);
+    expect_reg(REG_REMAP, 32'h170, '0, "rotate cleared while held: REMAP");
+    read_reg(REG_SHADOW_FRAMES, count);
+    wait_frames(3);
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, count, "rotate cleared while held: SHADOW_FRAMES three frames on");
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    fill_ns = $realtime;
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, "rotate set again while held");
+    if ($realtime - fill_ns < (TAPS + 3) * frame_ns)
+      fail($sformatf("rotate set again while held: compare after %0.1f frames of fill", ($realtime - fill_ns) / frame_ns));
+    read_reg(REG_SHADOW_FRAMES, data);
+    if (data > count + 1) fail($sformatf("rotate set again while held: SHADOW_FRAMES went from %0d to %0d in the fill", count, data));
+    check_held(2, "rotate set again while held");
+    link_outage(1, 1'b1, "link 1 reset, rotation held on port 1");
+    check_held(2, "held on port 1 after its return");
+
+    // Hold set in a compare keeps the rotation on port 2. As in the workload, the write is timed from
+    // the stream frame that started as the rotation left port 1.
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    wait_remap_state(ROTATION_FILL, 2, "hold cleared on port 1");
+    compare_start = last_start[0] + (TAPS + 4) * FRAME_CYCLES;
+    while (cycle < compare_start + 8) @(posedge core_clk);
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    expect_reg(REG_REMAP, 32'h170, 32'h020, "hold set in a compare: REMAP");
+    check_held(3, "hold set in a compare");
+
+    // a remap and a forced remap while held; the rotation comes back to port 2 each time
+    remap_while_held(1, 1'b0, 3, 1, "remap of port 1 while held");
+    remap_while_held(2, 1'b1, 1, 2, "forced remap of port 2 while held");
+    link_outage(2, 1'b1, "link 2 reset, rotation held on port 2 after the remaps");
+    check_held(2, "held on port 2 after its return");
+    expect_reg(REG_STATUS, 32'h1fff, 32'h100f | lanes_status(2, 0, 3, 1), "remaps while held: STATUS");
+
+    // from port 2 the rotation wraps to port 0
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    wait_remap_state(ROTATION_FILL, 2, "hold cleared on port 2");
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, "hold set in the fill after port 2");
+    link_outage(0, 1'b1, "link 0 reset, rotation held on the port after port 2");
+    check_counters(32'h00010101, "remap: held rotation");
   endtask
 
   task automatic run_link_reset();
@@ -1038,6 +1265,36 @@
     check_window(3'b111, "after the remaps of port 2");
     lost[23:16] = 8'd2;
     check_counters(lost, "remaps of port 2");
+
+    // each link reset in a rotation held on port 0, where no rotation has run before
+    start_held("link resets in a held rotation");
+    check_held(4, "held rotation on port 0");
+    link_outage(1, 1'b0, "link 1 reset, rotation held on port 0");
+    link_outage(2, 1'b0, "link 2 reset, rotation held on port 0");
+    link_outage(0, 1'b1, "link 0 reset, rotation held on port 0");
+    check_held(3, "held on port 0 after its return");
+    check_counters(lost + 32'h00010101, "link resets in a held rotation");
+
+    // hold set and cleared again within port 1's fill leaves one compare there
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    wait_remap_state(ROTATION_FILL, 2, "hold cleared on port 0");
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    write_reg(REG_SHADOW_FRAMES, '0);
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    expect_reg(REG_REMAP, 32'h170, 32'h010, "hold cleared in a fill: REMAP");
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, "hold cleared in a fill");
+    wait_remap_state(ROTATION_FILL, 2, "hold cleared in a fill, after the compare");
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, 32'd1, "hold cleared in a fill: SHADOW_FRAMES");
+  endtask
+
+  // a core-side reset clears hold and the count, and no rotation follows
+  task automatic check_hold_reset(input string what);
+    expect_reg(REG_CTRL, 32'hffffffff, '0, $sformatf("%s: CTRL", what));
+    expect_reg(REG_REMAP, 32'h773, '0, $sformatf("%s: REMAP", what));
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, '0, $sformatf("%s: SHADOW_FRAMES", what));
+    expect_reg(REG_SHADOW_MISMATCH, 32'h0003ffff, '0, $sformatf("%s: SHADOW_MISMATCH", what));
+    wait_frames(2);
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, '0, $sformatf("%s: SHADOW_FRAMES two frames on", what));
   endtask
 
   task automatic run_core_reset();
@@ -1098,10 +1355,27 @@
     wait_frames(4);
     check_window(3'b111, "remap after the core reset");
     check_counters('0, "core reset");
+
+    // the core reset alone in a held rotation, with SHADOW_FRAMES read right after the release
+    start_held("core reset in a held rotation");
+    core_reset_begin();
+    write_reg(REG_RESET_CTRL, 32'h1);
+    wait_frames(2);
+    write_reg(REG_RESET_CTRL, '0);
+    apb_transfer(1'b0, REG_SHADOW_FRAMES, '0, data, error, waits);
+    if (data !== '0)
+      fail($sformatf("core reset in a held rotation: first SHADOW_FRAMES read gives %h, error %b", data, error));
+    $display("core reset in a held rotation: the read in the first cycle after the release was %s",
+             error ? "refused" : "taken");
+    wait_core_state("core reset in a held rotation");
+    core_reset_end();
+    check_hold_reset("core reset in a held rotation");
   endtask
 
   task automatic run_apb_reset();
     logic [31:0] data;
+    logic [31:0] count;
+    real         count_ns;
     bit          error;
     int          waits;
     start_up(CTRL_RUN, 3'b111);
@@ -1122,6 +1396,26 @@
     wait_frames(6);
     check_window(3'b111, "apb reset");
     check_counters('0, "apb reset");
+
+    // apb_presetn alone in a held rotation leaves hold and the count to the core side
+    start_held("apb reset in a held rotation");
+    read_reg(REG_SHADOW_FRAMES, count);
+    count_ns = $realtime;
+    mark_window();
+    @(posedge apb_pclk);
+    #1;
+    apb_presetn = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    #1;
+    apb_presetn = 1'b1;
+    apb_idle_at = $realtime;
+    apb_transfer(1'b0, REG_SHADOW_FRAMES, '0, data, error, waits);
+    $display("apb reset in a held rotation: first SHADOW_FRAMES read after %0d waits", waits);
+    if (error) fail("apb reset in a held rotation: first SHADOW_FRAMES read refused");
+    check_count_since(count, count_ns, data, 1'b0, "apb reset in a held rotation: first read");
+    expect_reg(REG_CTRL, 32'hffffffff, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD, "apb reset in a held rotation: CTRL");
+    check_held(3, "apb reset in a held rotation");
+    check_window(3'b111, "apb reset in a held rotation");
   endtask
 
   task automatic run_link_stop();
@@ -1456,6 +1750,24 @@
     wait_frames(6);
     check_window(3'b111, "reset in flight: after the restart");
     check_counters('0, "reset in flight");
+
+    // rst_n alone in a held rotation; the read in the first cycle after the release is refused
+    start_held("rst_n in a held rotation");
+    core_reset_begin();
+    @(posedge apb_pclk);
+    #5;
+    rst_n = 1'b0;
+    wait_frames(2);
+    @(posedge apb_pclk);
+    #5;
+    rst_n = 1'b1;
+    apb_idle_at = -1.0;
+    apb_transfer(1'b0, REG_SHADOW_FRAMES, '0, data, error, waits);
+    if (!error || data !== '0)
+      fail($sformatf("rst_n in a held rotation: first SHADOW_FRAMES read gives %h, error %b", data, error));
+    wait_core_state("rst_n in a held rotation");
+    core_reset_end();
+    check_hold_reset("rst_n in a held rotation");
   endtask
 
   task automatic run_registers();
@@ -1473,8 +1785,12 @@
       fail($sformatf("ID read gives %h, error %b, %0d waits", data, error, waits));
     apb_transfer(1'b0, 12'h0F0, '0, data, error, waits);
     if (!error || data !== '0 || waits != 0) fail($sformatf("unmapped 0F0: error %b, data %h, %0d waits", error, data, waits));
-    apb_transfer(1'b0, 12'h130, '0, data, error, waits);
-    if (!error || data !== '0 || waits != 0) fail($sformatf("unmapped 130: error %b, data %h, %0d waits", error, data, waits));
+    apb_transfer(1'b0, 12'h134, '0, data, error, waits);
+    if (!error || data !== '0 || waits != 0) fail($sformatf("unmapped 134: error %b, data %h, %0d waits", error, data, waits));
+    apb_transfer(1'b1, 12'h134, 32'hffffffff, data, error, waits);
+    if (!error || waits != 0) fail($sformatf("unmapped 134 write: error %b, %0d waits", error, waits));
+    apb_transfer(1'b0, 12'h1FC, '0, data, error, waits);
+    if (!error || data !== '0 || waits != 0) fail($sformatf("unmapped 1FC: error %b, data %h, %0d waits", error, data, waits));
     apb_transfer(1'b1, 12'h800, 32'hffffffff, data, error, waits);
     if (!error || waits != 0) fail($sformatf("unmapped 800: error %b, %0d waits", error, waits));
     apb_transfer(1'b0, 12'h00C, '0, data, error, waits);
@@ -1482,6 +1798,13 @@
     apb_transfer(1'b0, 12'h204, '0, data, error, waits);
     if (!error || data !== '0 || waits != 0) fail($sformatf("unmapped 204: error %b, data %h, %0d waits", error, data, waits));
 
+    // SHADOW_FRAMES reads 0 before any rotation, and a write is taken
+    apb_transfer(1'b0, REG_SHADOW_FRAMES, '0, data, error, waits);
+    if (error || data !== '0) fail($sformatf("SHADOW_FRAMES read gives %h, error %b", data, error));
+    apb_transfer(1'b1, REG_SHADOW_FRAMES, 32'hffffffff, data, error, waits);
+    if (error) fail("SHADOW_FRAMES write refused");
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, '0, "SHADOW_FRAMES after a write");
+
     // byte address bits 1:0 are ignored
     expect_reg(REG_ID | 12'h3, 32'hffffffff, ID_VALUE, "ID at byte offset 3");
     expect_reg(REG_CORE_STATE | 12'h1, 32'hffffffff, 32'h1, "CORE_STATE at byte offset 1");
@@ -1510,6 +1833,12 @@
     expect_reg(REG_INJECT1, 32'hffffffff, 32'h0069a5c3, "INJECT1 read-back after CTRL");
     expect_reg(REG_STATUS, 32'hffffffff, 32'h100f | lanes_status(3, 0, 1, 2), "STATUS between core reads");
     expect_reg(REG_COEF_ADDR, 32'hffffffff, 32'h2a, "COEF_ADDR read-back after STATUS");
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    expect_reg(REG_COEF_DATA0, 32'hffffffff, 32'h3cc3f00f, "COEF_DATA0 read-back after CTRL with hold");
+    expect_reg(REG_CTRL, 32'hffffffff, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD, "CTRL read-back with hold");
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_HOLD);
+    expect_reg(REG_INJECT0, 32'hffffffff, 32'h96c3a55a, "INJECT0 read-back after CTRL without rotate");
+    expect_reg(REG_CTRL, 32'hffffffff, CTRL_RUN | CTRL_HOLD, "CTRL read-back with hold, without rotate");
     write_reg(REG_INJECT0, '0);
     write_reg(REG_INJECT1, '0);
     write_reg(REG_CTRL, CTRL_RUN);
@@ -1523,7 +1852,7 @@
     write_reg(REG_COEF_ADDR, 32'hffffffc5);
     expect_reg(REG_COEF_ADDR, 32'hffffffff, 32'h05, "COEF_ADDR reserved bits");
     write_reg(REG_CTRL, 32'hfffffffd);
-    expect_reg(REG_CTRL, 32'hffffffff, CTRL_RUN, "CTRL reserved bits");
+    expect_reg(REG_CTRL, 32'hffffffff, CTRL_RUN | CTRL_HOLD, "CTRL reserved bits");
     write_reg(REG_INJECT1, 32'hff9a5a5a);
     expect_reg(REG_INJECT1, 32'hffffffff, 32'h001a5a5a, "INJECT1 reserved bits");
     write_reg(REG_INJECT1, '0);
@@ -1544,6 +1873,11 @@
     check_window(3'b111, "register accesses while running");
     check_counters('0, "registers");
 
+    // hold alone starts no rotation
+    expect_reg(REG_CTRL, 32'hffffffff, CTRL_RUN | CTRL_HOLD, "hold without rotate: CTRL");
+    expect_reg(REG_REMAP, 32'h770, '0, "hold without rotate: REMAP");
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, '0, "hold without rotate: SHADOW_FRAMES");
+
     // the stopped store takes a load, whose data registers read back without the reserved bits
     stop_datapath("registers stop");
     write_reg(REG_COEF_ADDR, 32'h05);
@@ -1564,12 +1898,19 @@
     if (data[6:4] !== 3'd1) fail($sformatf("registers: no rotation compare while stopped (REMAP %h)", data));
     write_reg(REG_CTRL, '0);
     expect_reg(REG_SHADOW_MISMATCH, 32'h0003ffff, '0, "rotation while stopped: SHADOW_MISMATCH");
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, '0, "rotation while stopped: SHADOW_FRAMES");
 
     write_reg(REG_CTRL, CTRL_RUN);
     wait_flowing(3'b111, 2, fill_frames(), "registers restart");
     mark_window();
     wait_frames(4);
     check_window(3'b111, "registers restart");
+
+    start_held("clearing sweep");
+    sweep_clear(24, "clearing sweep");
+    mark_window();
+    wait_frames(2);
+    check_window(3'b111, "clearing sweep");
   endtask
 
   // Each run has a process of its own, because Verilator inlines every task call and a
--- /dev/null
+++ b/tb/shadow_tb.sv
@@ -0,0 +1,519 @@
+`timescale 1ns/1ps
+
+module shadow_tb;
+
+  localparam real PERIOD_NS = 7.2727;
+  localparam real SAMPLE_NS = 2.0 * PERIOD_NS;
+  localparam real APB_PERIOD_NS = 40.0;
+  localparam int FRAME_CYCLES = 64;
+  localparam real FRAME_NS = FRAME_CYCLES * PERIOD_NS;
+  localparam int PORTS = 3;
+  localparam int WORDS = 64;
+  localparam int BINS = 32;
+  localparam int FILL_FRAMES = chn_pkg::TAPS + 4;
+
+  localparam logic [11:0] REG_CORE_STATE = 12'h008;
+  localparam logic [11:0] REG_CTRL = 12'h100;
+  localparam logic [11:0] REG_STATUS = 12'h104;
+  localparam logic [11:0] REG_REMAP = 12'h108;
+  localparam logic [11:0] REG_COEF_ADDR = 12'h10C;
+  localparam logic [11:0] REG_COEF_DATA0 = 12'h110;
+  localparam logic [11:0] REG_COEF_DATA1 = 12'h114;
+  localparam logic [11:0] REG_SHADOW_MISMATCH = 12'h12C;
+  localparam logic [11:0] REG_SHADOW_FRAMES = 12'h130;
+
+  localparam logic [31:0] CTRL_RUN = 32'h1;
+  localparam logic [31:0] CTRL_ROTATE = 32'h2;
+  localparam logic [31:0] CTRL_HOLD = 32'h4;
+  localparam logic [31:0] REMAP_START = 32'h100;
+
+  localparam logic [2:0] IDLE = 3'd0;
+  localparam logic [2:0] ROTATION_FILL = 3'd1;
+  localparam logic [2:0] ROTATION_COMPARE = 3'd2;
+
+  // pins
+  logic             core_clk;
+  logic             rst_n;
+  logic [2:0]       rx_clk;
+  logic [2:0][11:0] beam_i;
+  logic [2:0][11:0] beam_q;
+  logic [2:0]       beam_frame;
+  logic [2:0][15:0] chan_i;
+  logic [2:0][15:0] chan_q;
+  logic [2:0]       chan_valid;
+  logic [2:0]       chan_frame;
+  logic             apb_pclk;
+  logic             apb_presetn;
+  logic             apb_psel;
+  logic             apb_penable;
+  logic             apb_pwrite;
+  logic [11:0]      apb_paddr;
+  logic [31:0]      apb_pwdata;
+  logic [31:0]      apb_prdata;
+  logic             apb_pready;
+  logic             apb_pslverr;
+  logic [7:0]       scan_out;
+
+  channelizer dut (
+    .core_clk(core_clk),
+    .rst_n(rst_n),
+    .rx0_clk(rx_clk[0]),
+    .beam0_i(beam_i[0]),
+    .beam0_q(beam_q[0]),
+    .beam0_frame(beam_frame[0]),
+    .rx1_clk(rx_clk[1]),
+    .beam1_i(beam_i[1]),
+    .beam1_q(beam_q[1]),
+    .beam1_frame(beam_frame[1]),
+    .rx2_clk(rx_clk[2]),
+    .beam2_i(beam_i[2]),
+    .beam2_q(beam_q[2]),
+    .beam2_frame(beam_frame[2]),
+    .chan0_i(chan_i[0]),
+    .chan0_q(chan_q[0]),
+    .chan0_valid(chan_valid[0]),
+    .chan0_frame(chan_frame[0]),
+    .chan1_i(chan_i[1]),
+    .chan1_q(chan_q[1]),
+    .chan1_valid(chan_valid[1]),
+    .chan1_frame(chan_frame[1]),
+    .chan2_i(chan_i[2]),
+    .chan2_q(chan_q[2]),
+    .chan2_valid(chan_valid[2]),
+    .chan2_frame(chan_frame[2]),
+    .apb_pclk(apb_pclk),
+    .apb_presetn(apb_presetn),
+    .apb_psel(apb_psel),
+    .apb_penable(apb_penable),
+    .apb_pwrite(apb_pwrite),
+    .apb_paddr(apb_paddr),
+    .apb_pwdata(apb_pwdata),
+    .apb_prdata(apb_prdata),
+    .apb_pready(apb_pready),
+    .apb_pslverr(apb_pslverr),
+    .test_mode(1'b0),
+    .scan_en(1'b0),
+    .scan_in(8'd0),
+    .scan_out(scan_out)
+  );
+
+  // failures
+  int failures = 0;
+
+  task automatic fail(input string message);
+    failures++;
+    if (failures <= 40) $display("FAIL %0.1f ns: %s", $realtime, message);
+  endtask
+
+  // core clock on absolute edge times, so that the rx clocks stay locked to it
+  longint cycle = 0;
+
+  initial begin
+    longint k;
+    core_clk = 1'b0;
+    k = 1;
+    forever begin
+      #(k * PERIOD_NS - $realtime);
+      core_clk = 1'b1;
+      cycle++;
+      #(k * PERIOD_NS + PERIOD_NS / 2.0 - $realtime);
+      core_clk = 1'b0;
+      k++;
+    end
+  end
+
+  real apb_edge_ns = 0.0;
+
+  initial begin
+    apb_pclk = 1'b0;
+    #1.3;
+    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
+  end
+
+  always @(posedge apb_pclk) apb_edge_ns = $realtime;
+
+  // beam ports, port p skewed by SKEW[p] samples
+  localparam int SKEW [PORTS] = '{6, 0, 3};
+
+  function automatic logic [23:0] sample_value(input int p, input longint n);
+    logic [31:0] mixed;
+    mixed = 32'(n) * 32'h9e3779b1 + 32'(p + 1) * 32'h85ebca77;
+    mixed = mixed ^ (mixed >> 15);
+    return mixed[23:0];
+  endfunction
+
+  task automatic run_port(input int p);
+    real    phase_ns;
+    longint k;
+    longint n;
+    phase_ns = 0.5 + p * 4.6;
+    k = 1;
+    forever begin
+      #(phase_ns + k * SAMPLE_NS - $realtime);
+      rx_clk[p] = 1'b1;
+      n = k - SKEW[p];
+      #2.0;
+      if (n < 0) begin
+        {beam_i[p], beam_q[p]} = '0;
+        beam_frame[p] = 1'b0;
+      end else begin
+        {beam_i[p], beam_q[p]} = sample_value(p, n);
+        beam_frame[p] = n % BINS == 0;
+      end
+      #(PERIOD_NS - 2.0);
+      rx_clk[p] = 1'b0;
+      k++;
+    end
+  endtask
+
+  initial begin
+    rx_clk = '0;
+    beam_i = '0;
+    beam_q = '0;
+    beam_frame = '0;
+    fork
+      run_port(0);
+      run_port(1);
+      run_port(2);
+    join_none
+  end
+
+  // frame starts of stream 0, whose lane is never disturbed
+  longint frame_start = -1;
+
+  always @(negedge core_clk) begin
+    if (chan_valid[0] === 1'b1 && chan_frame[0] === 1'b1) frame_start = cycle;
+  end
+
+  // apb master
+  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
+                            output logic [31:0] read_data);
+    int waits;
+    @(posedge apb_pclk);
+    #1;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = write_data;
+    @(posedge apb_pclk);
+    #1;
+    apb_penable = 1'b1;
+    waits = 0;
+    do begin
+      @(posedge apb_pclk);
+      waits++;
+    end while (apb_pready !== 1'b1 && waits < 64);
+    read_data = apb_prdata;
+    if (apb_pready !== 1'b1) fail($sformatf("access to %h hangs", address));
+    else if (apb_pslverr !== 1'b0) fail($sformatf("access to %h refused", address));
+    #1;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] ignored;
+    apb_access(1'b1, address, data, ignored);
+  endtask
+
+  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
+    apb_access(1'b0, address, '0, data);
+  endtask
+
+  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
+                            input string what);
+    logic [31:0] data;
+    read_reg(address, data);
+    if ((data & mask) !== want) fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, want, mask));
+  endtask
+
+  task automatic wait_frames(input int count);
+    repeat (count * FRAME_CYCLES) @(posedge core_clk);
+  endtask
+
+  task automatic wait_state(input logic [2:0] state, input int limit_frames, input string what);
+    logic [31:0] data;
+    real         limit_ns;
+    limit_ns = $realtime + limit_frames * FRAME_NS;
+    do read_reg(REG_REMAP, data);
+    while (data[6:4] !== state && $realtime < limit_ns);
+    if (data[6:4] !== state) fail($sformatf("%s: REMAP state not %0d within %0d frames (REMAP %h)", what, state,
+                                            limit_frames, data));
+  endtask
+
+  // a held rotation's count between two accesses, within one frame of the time between them
+  function automatic bit near(input logic [31:0] count, input real from_ns, input real to_ns);
+    real frames;
+    frames = (to_ns - from_ns) / FRAME_NS;
+    return real'(count) >= frames - 1.0 && real'(count) <= frames + 1.0;
+  endfunction
+
+  // every coefficient word differs from every other
+  function automatic logic [47:0] coefficient_word(input logic [5:0] address);
+    logic [47:0] word;
+    for (int j = 0; j < 4; j++) word[12*j +: 12] = 12'(4 * address + j + 1);
+    return word;
+  endfunction
+
+  // A disagreement is made by a constant I sample at one lane's input port. The lane's output then
+  // differs from its partner's in every valid frame once the constant has filled its history, and stays
+  // zero while invalid as the lane output rule asks. A forced output would have to follow out_valid in
+  // every cycle to keep that rule.
+  task automatic disturb(input int lane);
+    case (lane)
+      0: force dut.u_lane0.in_i = 12'h5a5;
+      1: force dut.u_lane1.in_i = 12'h5a5;
+      2: force dut.u_lane2.in_i = 12'h5a5;
+      default: force dut.u_lane3.in_i = 12'h5a5;
+    endcase
+  endtask
+
+  task automatic calm(input int lane);
+    case (lane)
+      0: release dut.u_lane0.in_i;
+      1: release dut.u_lane1.in_i;
+      2: release dut.u_lane2.in_i;
+      default: release dut.u_lane3.in_i;
+    endcase
+  endtask
+
+  // counts deposited with the rotation stopped, so that no decision meets them
+  logic [31:0] deposit_value;
+
+  task automatic deposit_frames(input logic [31:0] value);
+    deposit_value = value;
+    @(negedge core_clk);
+    force dut.u_core_registers.shadow_frames = deposit_value;
+    @(negedge core_clk);
+    release dut.u_core_registers.shadow_frames;
+  endtask
+
+  task automatic deposit_mismatches(input logic [15:0] value);
+    deposit_value = 32'(value);
+    @(negedge core_clk);
+    force dut.u_core_registers.mismatch_count = deposit_value[15:0];
+    @(negedge core_clk);
+    release dut.u_core_registers.mismatch_count;
+  endtask
+
+  task automatic stop_rotation(input string what);
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_HOLD);
+    expect_reg(REG_REMAP, 32'h70, '0, $sformatf("%s: REMAP with rotate cleared", what));
+  endtask
+
+  // Clearing writes to SHADOW_MISMATCH swept over the decisions of a held rotation that disagrees in
+  // every frame. Each write starts 58 APB periods after the last, which is 7.26 ns short of five
+  // frames, so it lands one core cycle earlier in its frame. A read above 1 means that the write lost
+  // to a decision in its own cycle.
+  task automatic sweep_mismatch_clear(input int steps, input int start, input string what);
+    logic [31:0] data;
+    real         edge_ns;
+    int          zeros;
+    int          ones;
+    string       reads;
+    edge_ns = (real'(frame_start + 2 * FRAME_CYCLES) + real'(start)) * PERIOD_NS;
+    edge_ns = apb_edge_ns + APB_PERIOD_NS * $ceil((edge_ns - apb_edge_ns) / APB_PERIOD_NS);
+    zeros = 0;
+    ones = 0;
+    reads = "";
+    for (int i = 0; i < steps; i++) begin
+      #(edge_ns - APB_PERIOD_NS / 2.0 - $realtime);
+      write_reg(REG_SHADOW_MISMATCH, '0);
+      read_reg(REG_SHADOW_MISMATCH, data);
+      reads = {reads, data[15:0] > 9 ? "+" : $sformatf("%0d", data[15:0])};
+      if (data[15:0] == 0) begin
+        zeros++;
+      end else if (data[15:0] == 1) begin
+        ones++;
+      end else begin
+        fail($sformatf("%s: SHADOW_MISMATCH reads %0d right after a clearing write, step %0d", what, data[15:0], i));
+      end
+      edge_ns += 58 * APB_PERIOD_NS;
+    end
+    $display("%s: reads %s, one core cycle earlier each step", what, reads);
+    if (zeros == 0 || ones == 0) fail($sformatf("%s: the sweep never crossed a decision", what));
+  endtask
+
+  initial begin
+    logic [31:0] data;
+    logic [31:0] frames;
+    real         since_ns;
+    real         until_ns;
+    longint      target;
+    int          tries;
+
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = '0;
+    apb_pwdata = '0;
+    rst_n = 1'b1;
+    apb_presetn = 1'b1;
+    #1;
+    rst_n = 1'b0;
+    apb_presetn = 1'b0;
+    #100;
+    apb_presetn = 1'b1;
+    #50;
+    rst_n = 1'b1;
+    tries = 0;
+    do begin
+      read_reg(REG_CORE_STATE, data);
+      tries++;
+    end while (data[0] !== 1'b1 && tries < 40);
+
+    write_reg(REG_COEF_ADDR, '0);
+    for (int address = 0; address < WORDS; address++) begin
+      write_reg(REG_COEF_DATA0, coefficient_word(6'(address))[31:0]);
+      write_reg(REG_COEF_DATA1, 32'(coefficient_word(6'(address))[47:32]));
+    end
+
+    // rotation held on port 0 from the start, every frame agreeing
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    wait_state(ROTATION_COMPARE, FILL_FRAMES + 30, "held rotation");
+    wait_frames(2);
+    write_reg(REG_SHADOW_FRAMES, '0);
+    since_ns = $realtime;
+    wait_frames(4);
+    read_reg(REG_SHADOW_FRAMES, frames);
+    if (!near(frames, since_ns, $realtime))
+      fail($sformatf("held rotation: SHADOW_FRAMES counts %0d in %0.2f frames", frames, ($realtime - since_ns) / FRAME_NS));
+    expect_reg(REG_SHADOW_MISMATCH, 32'h3ffff, '0, "held rotation, agreeing");
+
+    // a disagreement forced on the held port's own lane counts every compared frame in both counters
+    stop_rotation("disagreement");
+    write_reg(REG_SHADOW_FRAMES, '0);
+    write_reg(REG_SHADOW_MISMATCH, '0);
+    disturb(0);
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "disagreement");
+    wait_frames(4);
+    stop_rotation("disagreement");
+    calm(0);
+    read_reg(REG_SHADOW_FRAMES, frames);
+    read_reg(REG_SHADOW_MISMATCH, data);
+    $display("disagreement on lane 0: SHADOW_FRAMES %0d, SHADOW_MISMATCH %h", frames, data);
+    if (frames < 4 || frames > 6) fail($sformatf("disagreement: SHADOW_FRAMES counts %0d frames in about 5", frames));
+    if (data !== {14'd0, 2'd0, frames[15:0]})
+      fail($sformatf("disagreement: SHADOW_MISMATCH reads %h after %0d frames that all disagreed on port 0", data, frames));
+
+    // from 0xFFFFFFFD both counters take two disagreeing frames and stop together
+    deposit_frames(32'hFFFFFFFD);
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, 32'hFFFFFFFD, "deposit");
+    write_reg(REG_SHADOW_MISMATCH, '0);
+    disturb(3);
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "saturation");
+    wait_frames(5);
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, 32'hFFFFFFFF, "saturation: SHADOW_FRAMES");
+    expect_reg(REG_SHADOW_MISMATCH, 32'hffffffff, 32'h00000002, "saturation: SHADOW_MISMATCH");
+
+    // saturated, port 1's disagreement counts nowhere, and the last port stays 0
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    wait_state(ROTATION_FILL, 2, "saturation, hold cleared");
+    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "saturation, port 1");
+    wait_state(ROTATION_FILL, 2, "saturation, port 1 decided");
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, 32'hFFFFFFFF, "saturation, port 1: SHADOW_FRAMES");
+    expect_reg(REG_SHADOW_MISMATCH, 32'hffffffff, 32'h00000002, "saturation, port 1: SHADOW_MISMATCH");
+    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "saturation, port 2");
+    wait_frames(2);
+
+    // clearing SHADOW_MISMATCH alone leaves it at 0, since SHADOW_FRAMES still stands at the top
+    write_reg(REG_SHADOW_MISMATCH, '0);
+    wait_frames(2);
+    expect_reg(REG_SHADOW_MISMATCH, 32'hffffffff, '0, "saturation, mismatches cleared");
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, 32'hFFFFFFFF, "saturation, mismatches cleared: SHADOW_FRAMES");
+
+    // clearing SHADOW_FRAMES starts both again, over the same frames
+    write_reg(REG_SHADOW_FRAMES, '0);
+    since_ns = $realtime;
+    wait_frames(3);
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_HOLD);
+    until_ns = $realtime;
+    read_reg(REG_SHADOW_FRAMES, frames);
+    read_reg(REG_SHADOW_MISMATCH, data);
+    $display("after saturation: SHADOW_FRAMES %0d, SHADOW_MISMATCH %h", frames, data);
+    if (!near(frames, since_ns, until_ns) || frames == 0)
+      fail($sformatf("after saturation: SHADOW_FRAMES counts %0d in %0.2f frames", frames, (until_ns - since_ns) / FRAME_NS));
+    if (data !== {14'd0, 2'd2, frames[15:0]})
+      fail($sformatf("after saturation: SHADOW_MISMATCH reads %h over %0d disagreeing frames of port 2", data, frames));
+
+    // the mismatch count stops at 0xFFFF on its own while the frames go on
+    write_reg(REG_SHADOW_FRAMES, '0);
+    deposit_mismatches(16'hFFFE);
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "mismatch count full");
+    wait_frames(3);
+    stop_rotation("mismatch count full");
+    read_reg(REG_SHADOW_FRAMES, frames);
+    if (frames < 3 || frames > 5) fail($sformatf("mismatch count full: SHADOW_FRAMES counts %0d frames in about 4", frames));
+    expect_reg(REG_SHADOW_MISMATCH, 32'hffffffff, 32'h0002FFFF, "mismatch count full: SHADOW_MISMATCH");
+
+    // clearing writes swept over the decisions
+    write_reg(REG_SHADOW_MISMATCH, '0);
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "clearing sweep");
+    wait_frames(2);
+    sweep_mismatch_clear(24, -5, "SHADOW_MISMATCH clearing sweep");
+    calm(3);
+
+    // a remap while held brings the rotation back to port 2, whose lane after the remap disagrees
+    write_reg(REG_REMAP, REMAP_START | 32'd1);
+    expect_reg(REG_REMAP, 32'h170, 32'h130, "remap while held: REMAP");
+    wait_state(ROTATION_COMPARE, 2 * FILL_FRAMES + 4, "remap while held");
+    expect_reg(REG_REMAP, 32'h700, 32'h400, "remap while held: done");
+    expect_reg(REG_STATUS, 32'h0ff0, 32'h0ff0 & 32'(1 << 4 | 0 << 6 | 3 << 8 | 2 << 10), "remap while held: STATUS");
+    write_reg(REG_SHADOW_MISMATCH, '0);
+    disturb(2);
+    wait_frames(4);
+    stop_rotation("remap while held");
+    calm(2);
+    read_reg(REG_SHADOW_MISMATCH, data);
+    $display("remap while held: SHADOW_MISMATCH %h", data);
+    if (data[17:16] !== 2'd2 || data[15:0] == 0 || data[15:0] > 5)
+      fail($sformatf("remap while held: SHADOW_MISMATCH reads %h, expected 1 to 5 frames of port 2", data));
+
+    // with run at 0 every frame is invalid and counts nowhere
+    write_reg(REG_CTRL, CTRL_HOLD);
+    wait_frames(3);
+    expect_reg(REG_STATUS, 32'h1000, '0, "stopped: STATUS");
+    write_reg(REG_CTRL, CTRL_ROTATE | CTRL_HOLD);
+    wait_state(ROTATION_COMPARE, FILL_FRAMES + 2, "stopped");
+    write_reg(REG_SHADOW_FRAMES, '0);
+    write_reg(REG_SHADOW_MISMATCH, '0);
+    wait_frames(3);
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, '0, "stopped: SHADOW_FRAMES");
+    expect_reg(REG_SHADOW_MISMATCH, 32'hffffffff, '0, "stopped: SHADOW_MISMATCH");
+
+    // one valid slot of the spare lane, in the middle of a frame, makes a compared frame that disagrees
+    target = frame_start + FRAME_CYCLES * ((cycle - frame_start) / FRAME_CYCLES + 2) + 24;
+    while (cycle < target) @(posedge core_clk);
+    force dut.u_lane1.out_valid = 1'b1;
+    repeat (2) @(posedge core_clk);
+    release dut.u_lane1.out_valid;
+    wait_frames(2);
+    expect_reg(REG_SHADOW_FRAMES, 32'hffffffff, 32'd1, "one valid slot: SHADOW_FRAMES");
+    expect_reg(REG_SHADOW_MISMATCH, 32'hffffffff, 32'h00020001, "one valid slot: SHADOW_MISMATCH");
+
+    if (failures == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("%0d checks failed", failures);
+      $display("BENCH FAIL");
+      $error("%0d checks failed", failures);
+    end
+    $finish;
+  end
+
+  // watchdog
+  initial begin
+    #500000;
+    fail("watchdog: the run did not end within 500 us");
+    $display("BENCH FAIL");
+    $error("watchdog");
+    $finish;
+  end
+
+endmodule
