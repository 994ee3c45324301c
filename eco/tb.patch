--- a/tb/channelizer_tb.sv
+++ b/tb/channelizer_tb.sv
@@ -10,7 +10,7 @@
   localparam int FRAME_CYCLES = 64;
   localparam int WORDS = 64;
   localparam int SAMPLES = PORTS * FRAMES * BINS;
-  localparam logic [31:0] ID_VALUE = 32'h43484E02;
+  localparam logic [31:0] ID_VALUE = 32'h43484E03;
 
   // register map
   localparam logic [11:0] REG_ID = 12'h000;
@@ -127,11 +127,13 @@
   real   sample_ns;
   real   frame_ns;
   string test_name;
+  string then_name;
   int    seed;
 
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name)) then_name = "";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     sample_ns = 2.0 * period_ns;
     frame_ns = FRAME_CYCLES * period_ns;
@@ -338,6 +340,8 @@
   longint gap_after [PORTS];
   longint samples [PORTS];
   int     bad_frames;
+  int     frame_phase = -1;
+  longint frame_seen_cycle = -1;
 
   initial begin
     monitor_on = 1'b0;
@@ -419,6 +423,10 @@
     end
     last_start[p] = cycle;
     in_frame[p] = 1'b1;
+
+    // the sequencer decides two edges before the port registers show bin 0
+    frame_phase = int'((cycle - 2) % FRAME_CYCLES);
+    frame_seen_cycle = cycle;
     frame_matched[p] = timeline_known && offset % FRAME_CYCLES == 0;
     slot[p] = 0;
   endtask
@@ -546,6 +554,38 @@
     wait_frames(2);
   endtask
 
+  // rotation port model state
+  localparam logic [31:0] STATUS_PORT = 32'h6000;
+  localparam int MODEL_CASES = 64;
+  localparam int MODEL_EVENTS = 64;
+  localparam int MODEL_LAG = 4;
+
+  int          cases = 1;
+  int          case_state [MODEL_CASES];
+  int          case_count [MODEL_CASES];
+  int          case_port [MODEL_CASES];
+  bit          case_rotate [MODEL_CASES];
+  bit          case_hold [MODEL_CASES];
+  bit          case_start [MODEL_CASES];
+  bit          case_landed [MODEL_CASES];
+  bit          case_seen [MODEL_CASES];
+  bit          event_used [MODEL_EVENTS];
+  int          event_kind [MODEL_EVENTS];
+  longint      event_edge [MODEL_EVENTS];
+  logic [31:0] event_data [MODEL_EVENTS];
+  int          event_allowed [MODEL_EVENTS];
+  string       event_what [MODEL_EVENTS];
+  longint      model_edge = 0;
+  bit          model_frozen = 1'b0;
+  longint      model_frozen_at = 0;
+  bit          model_lost = 1'b0;
+  bit          model_settled = 1'b0;
+  longint      model_reset_edge = 0;
+  int          status_checked = 0;
+  int          status_either = 0;
+  longint      apb_setup_cycle;
+  longint      apb_request_cycle;
+
   // apb master, driving 1 ns after the edge and sampling 11 ns before the next
   real         apb_idle_at;
   bit          apb_request = 1'b0;
@@ -576,13 +616,19 @@
       wait (apb_request);
       apb_drive();
       apb_judge();
+      model_access();
       apb_request = 1'b0;
     end
   end
 
   task automatic apb_judge();
-    string access;
+    string       access;
+    logic [31:0] mask;
     access = $sformatf("%s %s of %h", apb_request_what, apb_request_write ? "write" : "read", apb_request_address);
+
+    // the rotation model checks STATUS bits 14:13
+    mask = apb_request_mask;
+    if (apb_request_address[11:2] == REG_STATUS[11:2]) mask = mask & ~STATUS_PORT;
     if (apb_request_mode == ACCESS_OK && apb_result_error) begin
       fail($sformatf("%s refused", access));
     end else if (apb_request_mode == ACCESS_REFUSED) begin
@@ -590,13 +636,15 @@
         fail($sformatf("%s not refused", access));
       else if (!apb_request_write && apb_result_data !== '0)
         fail($sformatf("%s refused with data %h", access, apb_result_data));
-    end else if (!apb_request_write && apb_request_mask != '0 && (apb_result_data & apb_request_mask) !== apb_request_want) begin
+    end else if (!apb_request_write && mask != '0 && (apb_result_data & mask) !== (apb_request_want & mask)) begin
       fail($sformatf("%s gives %h, expected %h under mask %h", access, apb_result_data, apb_request_want, apb_request_mask));
     end
   endtask
 
   task automatic apb_drive();
     bit done;
+    model_frozen = 1'b1;
+    model_frozen_at = cycle;
     if (apb_idle_at != $realtime) begin
       @(posedge apb_pclk);
       #1;
@@ -607,11 +655,13 @@
     apb_paddr = apb_request_address;
     apb_pwdata = apb_request_data;
     @(posedge apb_pclk);
+    apb_setup_cycle = cycle;
     #1;
     apb_penable = 1'b1;
     apb_result_waits = 0;
     apb_result_data = '0;
     apb_result_error = 1'b0;
+    apb_request_cycle = -1;
     done = 1'b0;
     while (!done) begin
       #28;
@@ -625,6 +675,7 @@
         fail($sformatf("apb_pready is %b during an access to %h", apb_pready, apb_paddr));
       end
       @(posedge apb_pclk);
+      if (apb_request_cycle < 0) apb_request_cycle = cycle;
       #1;
       if (!done) begin
         apb_result_waits++;
@@ -706,6 +757,351 @@
     end
   endtask
 
+  // rotation port model
+  // Each case is one course that the sequencer can have taken. The pins place an access only within the
+  // three core edges after the request's APB edge, so a write that can land on either side of a frame
+  // boundary splits a case, and every REMAP read drops the cases whose state it contradicts.
+  localparam int SEQ_IDLE = 0;
+  localparam int SEQ_FILL = 1;
+  localparam int SEQ_COMPARE = 2;
+  localparam int SEQ_REMAP_FILL = 3;
+  localparam int SEQ_REMAP_COMPARE = 4;
+  localparam int REMAP_LAST = TAPS + 4 + 16;
+
+  localparam int EVENT_CTRL = 0;
+  localparam int EVENT_REMAP = 1;
+  localparam int EVENT_STATUS = 2;
+  localparam int EVENT_STATE = 3;
+  localparam int EVENT_RESET = 4;
+
+  task automatic model_reset();
+    cases = 1;
+    case_state[0] = SEQ_IDLE;
+    case_count[0] = 0;
+    case_port[0] = 0;
+    case_rotate[0] = 1'b0;
+    case_hold[0] = 1'b0;
+    case_start[0] = 1'b0;
+    case_landed[0] = 1'b0;
+    case_seen[0] = 1'b0;
+    model_lost = 1'b0;
+    model_settled = 1'b0;
+  endtask
+
+  initial model_reset();
+
+  task automatic model_copy(input int from, input int to);
+    case_state[to] = case_state[from];
+    case_count[to] = case_count[from];
+    case_port[to] = case_port[from];
+    case_rotate[to] = case_rotate[from];
+    case_hold[to] = case_hold[from];
+    case_start[to] = case_start[from];
+    case_landed[to] = case_landed[from];
+    case_seen[to] = case_seen[from];
+  endtask
+
+  task automatic model_split(input int from, output bit split);
+    split = cases < MODEL_CASES;
+    if (split) begin
+      model_copy(from, cases);
+      cases++;
+    end else if (!model_lost) begin
+      fail("rotation model: more courses than it can follow");
+      model_lost = 1'b1;
+    end
+  endtask
+
+  function automatic bit model_same(input int a, input int b);
+    return case_state[a] == case_state[b] && case_count[a] == case_count[b] && case_port[a] == case_port[b] &&
+           case_rotate[a] == case_rotate[b] && case_hold[a] == case_hold[b] && case_start[a] == case_start[b] &&
+           case_landed[a] == case_landed[b];
+  endfunction
+
+  task automatic model_merge();
+    int kept;
+    int same;
+    kept = 0;
+    for (int k = 0; k < cases; k++) begin
+      same = -1;
+      for (int j = 0; j < kept; j++)
+        if (same < 0 && model_same(j, k)) same = j;
+      if (same >= 0) begin
+        case_seen[same] = case_seen[same] || case_seen[k];
+      end else begin
+        if (kept != k) model_copy(k, kept);
+        kept++;
+      end
+    end
+    cases = kept;
+  endtask
+
+  // the sequencer at edge e, from the inputs of the cycle before it
+  task automatic model_sequencer(input longint e);
+    bit boundary;
+    bit split;
+    int count;
+    boundary = frame_phase >= 0 && int'(e % FRAME_CYCLES) == frame_phase;
+    count = cases;
+    for (int k = 0; k < count; k++) begin
+      if (case_start[k]) begin
+        case_start[k] = 1'b0;
+        case_state[k] = SEQ_REMAP_FILL;
+        case_count[k] = 0;
+      end else begin
+        case (case_state[k])
+          SEQ_IDLE: begin
+            if (case_rotate[k]) begin
+              case_state[k] = SEQ_FILL;
+              case_count[k] = 0;
+            end
+          end
+          SEQ_FILL: begin
+            if (!case_rotate[k]) begin
+              case_state[k] = SEQ_IDLE;
+            end else if (boundary) begin
+              case_count[k]++;
+              if (case_count[k] == TAPS + 4) case_state[k] = SEQ_COMPARE;
+            end
+          end
+          SEQ_COMPARE: begin
+            if (!case_rotate[k]) begin
+              case_state[k] = SEQ_IDLE;
+            end else if (boundary && !case_hold[k]) begin
+              case_state[k] = SEQ_FILL;
+              case_count[k] = 0;
+              case_port[k] = case_port[k] == 2 ? 0 : case_port[k] + 1;
+            end
+          end
+          SEQ_REMAP_FILL: begin
+            if (boundary) begin
+              case_count[k]++;
+              if (case_count[k] == TAPS + 4) case_state[k] = SEQ_REMAP_COMPARE;
+            end
+          end
+          default: begin
+
+            // agreement is not known at the pins, so every compared frame can end the remap
+            if (boundary) begin
+              case_count[k]++;
+              if (case_count[k] < REMAP_LAST) model_split(k, split);
+              case_state[k] = SEQ_IDLE;
+              case_count[k] = 0;
+            end
+          end
+        endcase
+      end
+    end
+  endtask
+
+  task automatic model_land(input int k, input int i);
+    if (event_kind[i] == EVENT_CTRL) begin
+      case_rotate[k] = event_data[i][1];
+      case_hold[k] = event_data[i][2];
+    end else begin
+      case_start[k] = 1'b1;
+    end
+    case_landed[k] = 1'b1;
+  endtask
+
+  function automatic string port_list(input int ports);
+    string text;
+    text = "";
+    for (int p = 0; p < PORTS; p++)
+      if (ports[p]) text = text == "" ? $sformatf("%0d", p) : $sformatf("%s or %0d", text, p);
+    return text == "" ? "none" : text;
+  endfunction
+
+  task automatic model_check_status(input int i);
+    int port;
+    port = int'(event_data[i][14:13]);
+    status_checked++;
+    if (event_allowed[i] != 1 && event_allowed[i] != 2 && event_allowed[i] != 4) status_either++;
+    if (!model_lost && !event_allowed[i][port])
+      fail($sformatf("%s: STATUS %h gives rotation port %0d, the model %s", event_what[i], event_data[i], port,
+                     port_list(event_allowed[i])));
+  endtask
+
+  task automatic model_prune(input int i);
+    int kept;
+    kept = 0;
+    for (int k = 0; k < cases; k++)
+      if (case_seen[k]) begin
+        if (kept != k) model_copy(k, kept);
+        kept++;
+      end
+    if (kept == 0) begin
+      if (!model_lost)
+        fail($sformatf("%s: REMAP %h shows state %0d, which no course of the rotation model reaches", event_what[i],
+                       event_data[i], event_data[i][6:4]));
+      model_lost = 1'b1;
+    end else begin
+      cases = kept;
+    end
+    for (int k = 0; k < cases; k++) case_seen[k] = 1'b0;
+  endtask
+
+  task automatic model_events(input longint e);
+    bit split;
+    int count;
+    for (int i = 0; i < MODEL_EVENTS; i++) begin
+      if (event_used[i]) begin
+        case (event_kind[i])
+          EVENT_RESET: begin
+            if (e >= event_edge[i]) begin
+              model_reset();
+              model_reset_edge = e;
+              event_used[i] = 1'b0;
+            end
+          end
+          EVENT_CTRL, EVENT_REMAP: begin
+
+            // the register loads at the edge after the access cycle
+            if (e > event_edge[i]) begin
+              count = cases;
+              for (int k = 0; k < count; k++) begin
+                if (!case_landed[k]) begin
+                  if (e < event_edge[i] + 3) begin
+                    model_split(k, split);
+                    if (split) model_land(cases - 1, i);
+                  end else begin
+                    model_land(k, i);
+                  end
+                end
+              end
+              if (e >= event_edge[i] + 3) begin
+                for (int k = 0; k < cases; k++) case_landed[k] = 1'b0;
+                event_used[i] = 1'b0;
+              end
+            end
+          end
+          EVENT_STATUS: begin
+            if (e >= event_edge[i])
+              for (int k = 0; k < cases; k++) event_allowed[i] = event_allowed[i] | (1 << case_port[k]);
+            if (e >= event_edge[i] + 2) begin
+              model_check_status(i);
+              if (event_data[i][0] && !model_settled) model_acquired();
+              event_used[i] = 1'b0;
+            end
+          end
+          default: begin
+            if (e >= event_edge[i])
+              for (int k = 0; k < cases; k++)
+                if (case_state[k] == int'(event_data[i][6:4])) case_seen[k] = 1'b1;
+            if (e >= event_edge[i] + 2) begin
+              model_prune(i);
+              event_used[i] = 1'b0;
+            end
+          end
+        endcase
+      end
+    end
+  endtask
+
+  // Acquisition restarts the branch count, so boundaries before it kept another phase. A fill that began
+  // before STATUS first showed acquired can hold one boundary more or less than the model counted.
+  task automatic model_acquired();
+    bit split;
+    int count;
+    model_settled = 1'b1;
+    count = cases;
+    for (int k = 0; k < count; k++) begin
+      if (case_state[k] == SEQ_FILL) begin
+        if (case_count[k] > 0) begin
+          model_split(k, split);
+          if (split) case_count[cases - 1]--;
+        end
+        if (case_count[k] < TAPS + 3) begin
+          model_split(k, split);
+          if (split) case_count[cases - 1]++;
+        end
+      end else if (case_state[k] != SEQ_IDLE && !model_lost) begin
+        fail("rotation model: a compare or remap began before acquisition");
+        model_lost = 1'b1;
+      end
+    end
+    model_merge();
+  endtask
+
+  // boundaries are known only from a stream frame seen since the last reset
+  function automatic bit model_timed();
+    bit idle;
+    idle = 1'b1;
+    for (int k = 0; k < cases; k++)
+      if (case_state[k] != SEQ_IDLE || case_start[k]) idle = 1'b0;
+    return idle || (frame_phase >= 0 && frame_seen_cycle > model_reset_edge);
+  endfunction
+
+  task automatic model_step(input longint e);
+    model_sequencer(e);
+    model_events(e);
+    model_merge();
+  endtask
+
+  task automatic model_event(input int kind, input longint edge_first, input logic [31:0] data, input string what);
+    int free;
+    free = -1;
+    for (int i = 0; i < MODEL_EVENTS; i++)
+      if (free < 0 && !event_used[i]) free = i;
+    if (free < 0) begin
+      fail("rotation model: too many accesses waiting");
+    end else begin
+      event_used[free] = 1'b1;
+      event_kind[free] = kind;
+      event_edge[free] = edge_first;
+      event_data[free] = data;
+      event_allowed[free] = 0;
+      event_what[free] = what == "" ? "STATUS read" : what;
+    end
+  endtask
+
+  // The request rises at the APB edge after the setup edge, so the access cycle is one of the three core
+  // cycles that follow it. A soft reset bit acts from the setup edge.
+  task automatic model_access();
+    logic [9:0] word;
+    longint     first;
+    word = apb_request_address[11:2];
+    first = apb_request_cycle + 1;
+    if (!apb_result_error && apb_request_write) begin
+      if (word == REG_RESET_CTRL[11:2] && apb_request_data[0])
+        model_event(EVENT_RESET, apb_setup_cycle + 1, '0, "");
+      else if (word == REG_CTRL[11:2])
+        model_event(EVENT_CTRL, first, apb_request_data, "");
+      else if (word == REG_REMAP[11:2] && apb_request_data[8])
+        model_event(EVENT_REMAP, first, apb_request_data, "");
+    end else if (!apb_result_error) begin
+      if (word == REG_STATUS[11:2])
+        model_event(EVENT_STATUS, first, apb_result_data, apb_request_what);
+      else if (word == REG_REMAP[11:2])
+        model_event(EVENT_STATE, first, apb_result_data, apb_request_what);
+    end
+    model_frozen = 1'b0;
+  endtask
+
+  always @(negedge rst_n) model_event(EVENT_RESET, cycle + 1, '0, "");
+
+  // the model follows a few edges behind, and waits at an access until its outcome is known
+  always @(posedge core_clk) begin
+    longint target;
+    target = cycle - MODEL_LAG;
+    if (model_frozen && model_frozen_at < target) target = model_frozen_at;
+    while (model_edge < target && model_timed()) begin
+      model_edge++;
+      model_step(model_edge);
+    end
+  end
+
+  task automatic model_flush();
+    int left;
+    repeat (MODEL_LAG + 8) @(posedge core_clk);
+    left = 0;
+    for (int i = 0; i < MODEL_EVENTS; i++)
+      if (event_used[i]) left++;
+    if (left != 0) fail($sformatf("rotation model: %0d accesses left unjudged at the end", left));
+    $display("rotation model: %0d STATUS reads checked, %0d of them with a port move possible in the access window",
+             status_checked, status_either);
+  endtask
+
   // coefficient loading
   function automatic logic [47:0] coef_word(input int set, input int address);
     return set == 0 ? coef_a[address] : coef_b[address];
@@ -1913,6 +2309,263 @@
     check_window(3'b111, "clearing sweep");
   endtask
 
+  // rotation port on STATUS bits 14:13
+  task automatic read_port(output int port, input string what);
+    apb_access(1'b0, REG_STATUS, '0, ACCESS_OK, '0, '0, what);
+    port = int'(apb_result_data[14:13]);
+  endtask
+
+  task automatic expect_port(input int port, input string what);
+    int seen;
+    read_port(seen, what);
+    if (seen != port) fail($sformatf("%s: STATUS bits 14:13 read %0d, expected %0d", what, seen, port));
+  endtask
+
+  // STATUS read back to back until the port leaves the given one
+  task automatic wait_move(input int from, input int limit_frames, input string what);
+    int  port;
+    real limit_ns;
+    limit_ns = $realtime + limit_frames * frame_ns;
+    do read_port(port, what);
+    while (port == from && $realtime < limit_ns);
+    if (port == from)
+      fail($sformatf("%s: the port stays %0d for %0d frames", what, from, limit_frames));
+    else if (port != (from + 1) % PORTS)
+      fail($sformatf("%s: the port moves from %0d to %0d", what, from, port));
+  endtask
+
+  // STATUS read back to back for a number of frames, the port unchanged throughout
+  task automatic keep_port(input int port, input int frames, input string what);
+    int  seen;
+    int  reads;
+    real until_ns;
+    until_ns = $realtime + frames * frame_ns;
+    reads = 0;
+    while ($realtime < until_ns) begin
+      read_port(seen, what);
+      reads++;
+      if (seen != port) begin
+        fail($sformatf("%s: STATUS bits 14:13 read %0d after %0d reads, expected %0d", what, seen, reads, port));
+        break;
+      end
+    end
+  endtask
+
+  // The compare of a port starts TAPS + 4 frames after the stream frame that began as the rotation moved
+  // there. One access started there ends before the compare does.
+  task automatic wait_compare(input longint moved_frame, input int offset);
+    while (cycle < moved_frame + (TAPS + 4) * FRAME_CYCLES + offset) @(posedge core_clk);
+  endtask
+
+  task automatic run_rotation();
+    longint moved_frame;
+    int     port;
+    start_up(CTRL_RUN, 3'b111);
+    core_reset_end();
+    wait_flowing(3'b111, 2, fill_frames(), "rotation start");
+    expect_port(0, "before any rotation");
+
+    // a whole turn, each port in its fill and its compare, the port read back to back over each move
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    expect_port(0, "fill of port 0");
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, "compare of port 0");
+    wait_move(0, 2, "decision on port 0");
+    for (int turn = 1; turn <= PORTS; turn++) begin
+      port = turn % PORTS;
+      moved_frame = last_start[0];
+      expect_reg(REG_REMAP, 32'h70, 32'h10, $sformatf("fill of port %0d: REMAP", port));
+      expect_port(port, $sformatf("fill of port %0d", port));
+      wait_compare(moved_frame, 0);
+      expect_port(port, $sformatf("compare of port %0d", port));
+      wait_move(port, 2, $sformatf("decision on port %0d", port));
+    end
+    moved_frame = last_start[0];
+
+    // hold on each port in turn, set in the fill of ports 1 and 0 and in the compare of port 2
+    for (int turn = 1; turn <= PORTS; turn++) begin
+      port = turn % PORTS;
+      if (port == 2) wait_compare(moved_frame, 8);
+      write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+      expect_port(port, $sformatf("hold set on port %0d", port));
+      wait_remap_state(ROTATION_COMPARE, TAPS + 6, $sformatf("hold on port %0d", port));
+      keep_port(port, 3, $sformatf("held on port %0d", port));
+      expect_reg(REG_REMAP, 32'h70, 32'h20, $sformatf("held on port %0d: REMAP", port));
+      write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+      wait_move(port, 2, $sformatf("hold cleared on port %0d", port));
+      moved_frame = last_start[0];
+    end
+    expect_reg(REG_SHADOW_MISMATCH, 32'h0000ffff, '0, "rotation: SHADOW_MISMATCH");
+    check_counters('0, "rotation");
+  endtask
+
+  // a remap while the rotation fills or compares, the port read back to back until the remap ends
+  task automatic remap_rotating(input int port, input bit force_switch, input logic [31:0] mapping,
+                                input int rotation_port, input string what);
+    logic [31:0] data;
+    real         limit_ns;
+    write_reg(REG_REMAP, REMAP_START | (force_switch ? REMAP_FORCE : '0) | 32'(port));
+    limit_ns = $realtime + (TAPS + 4 + 16 + 8) * frame_ns;
+    forever begin
+      expect_port(rotation_port, $sformatf("%s, during the remap", what));
+      read_reg(REG_REMAP, data);
+      if (data[10] === 1'b1 || data[9] === 1'b1 || $realtime > limit_ns) break;
+    end
+    if (data[10:8] !== 3'b100) fail($sformatf("%s: REMAP ends as %h, not done", what, data));
+    expect_reg(REG_STATUS, 32'h0ff0, mapping, $sformatf("%s: mapping", what));
+    expect_port(rotation_port, $sformatf("%s, after the remap", what));
+    expect_reg(REG_REMAP, 32'h70, 32'h10, $sformatf("%s: REMAP after the remap", what));
+  endtask
+
+  task automatic run_rotation_stop();
+    longint moved_frame;
+    real    fill_ns;
+    start_up(CTRL_RUN, 3'b111);
+    core_reset_end();
+    wait_flowing(3'b111, 2, fill_frames(), "rotation stop start");
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, "compare of port 0");
+    wait_move(0, 2, "decision on port 0");
+
+    // rotate cleared in the fill of port 1 and set again, which fills port 1 anew
+    wait_frames(2);
+    write_reg(REG_CTRL, CTRL_RUN);
+    expect_reg(REG_REMAP, 32'h70, '0, "rotate cleared in a fill: REMAP");
+    keep_port(1, 3, "rotate cleared in the fill of port 1");
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    fill_ns = $realtime;
+    expect_port(1, "rotate set again after a fill");
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, "rotate set again after a fill");
+    if ($realtime - fill_ns < (TAPS + 3) * frame_ns)
+      fail($sformatf("rotate set again after a fill: compare after %0.1f frames of fill", ($realtime - fill_ns) / frame_ns));
+    expect_port(1, "compare of port 1 after the new fill");
+    wait_move(1, 2, "decision on port 1 after the new fill");
+    moved_frame = last_start[0];
+
+    // rotate cleared in the compare of port 2 and set again, which fills port 2 anew
+    wait_compare(moved_frame, 8);
+    write_reg(REG_CTRL, CTRL_RUN);
+    expect_reg(REG_REMAP, 32'h70, '0, "rotate cleared in a compare: REMAP");
+    keep_port(2, 3, "rotate cleared in the compare of port 2");
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    fill_ns = $realtime;
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, "rotate set again after a compare");
+    if ($realtime - fill_ns < (TAPS + 3) * frame_ns)
+      fail($sformatf("rotate set again after a compare: compare after %0.1f frames of fill", ($realtime - fill_ns) / frame_ns));
+    expect_port(2, "compare of port 2 after the new fill");
+    wait_move(2, 2, "decision on port 2 after the new fill");
+    moved_frame = last_start[0];
+
+    // a remap in the fill of port 0, after which the rotation fills port 0 again and moves on to port 1
+    wait_frames(2);
+    remap_rotating(1, 1'b0, lanes_status(1, 0, 3, 2), 0, "remap of port 1 in the fill of port 0");
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, "compare of port 0 after the remap");
+    expect_port(0, "compare of port 0 after the remap");
+    wait_move(0, 2, "decision on port 0 after the remap");
+    moved_frame = last_start[0];
+
+    // a forced remap in the compare of port 1
+    wait_compare(moved_frame, 8);
+    remap_rotating(2, 1'b1, lanes_status(2, 0, 3, 1), 1, "forced remap of port 2 in the compare of port 1");
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, "compare of port 1 after the forced remap");
+    wait_move(1, 2, "decision on port 1 after the forced remap");
+    expect_reg(REG_STATUS, 32'h1fff, 32'h100f | lanes_status(2, 0, 3, 1), "rotation stop: final STATUS");
+    expect_reg(REG_SHADOW_MISMATCH, 32'h0000ffff, '0, "rotation stop: SHADOW_MISMATCH");
+  endtask
+
+  // STATUS read from the first APB edge after a core reset ends, repeated while refused
+  task automatic first_status(input int port, input string what);
+    logic [31:0] data;
+    bit          error;
+    int          waits;
+    int          refused;
+    refused = 0;
+    apb_idle_at = $realtime;
+    forever begin
+      apb_transfer(1'b0, REG_STATUS, '0, data, error, waits);
+      if (error && data !== '0) fail($sformatf("%s: refused STATUS read gives %h", what, data));
+      if (!error || refused == 20) break;
+      refused++;
+    end
+    $display("%s: %0d STATUS reads refused, the first taken gives %h", what, refused, data);
+    if (error) fail($sformatf("%s: STATUS still refused after %0d reads", what, refused));
+    else if (int'(data[14:13]) != port)
+      fail($sformatf("%s: first STATUS read gives rotation port %0d, expected %0d", what, data[14:13], port));
+  endtask
+
+  task automatic run_rotation_reset();
+    logic [31:0] data;
+    bit          error;
+    int          waits;
+    start_up(CTRL_RUN, 3'b111);
+    core_reset_end();
+    wait_flowing(3'b111, 2, fill_frames(), "rotation reset start");
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, "compare of port 0");
+    wait_move(0, 2, "decision on port 0");
+
+    // a link soft reset of port 1 in its fill leaves the port
+    mark_window();
+    write_reg(REG_RESET_CTRL, 32'h4);
+    expect_port(1, "link 1 reset");
+    wait_frames(2);
+    write_reg(REG_RESET_CTRL, '0);
+    expect_port(1, "first read after the link 1 reset");
+
+    // apb_presetn alone leaves it too
+    @(posedge apb_pclk);
+    #1;
+    apb_presetn = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    #1;
+    apb_presetn = 1'b1;
+    apb_idle_at = $realtime;
+    apb_transfer(1'b0, REG_STATUS, '0, data, error, waits);
+    $display("apb reset in the fill of port 1: first STATUS read gives %h after %0d waits", data, waits);
+    if (error || data[14:13] !== 2'd1)
+      fail($sformatf("apb reset in the fill of port 1: first STATUS read gives %h, error %b", data, error));
+    expect_reg(REG_RESET_CTRL, 32'hffffffff, '0, "apb reset: RESET_CTRL");
+    expect_reg(REG_CTRL, 32'hffffffff, CTRL_RUN | CTRL_ROTATE, "apb reset: CTRL");
+    wait_move(1, TAPS + 6, "decision on port 1 after the apb reset");
+    wait_flowing(3'b010, 2, fill_frames(), "link 1 after its reset");
+    check_window(3'b101, "link 1 reset, other streams");
+
+    // the core soft reset in the fill of port 2 puts the rotation back on port 0
+    core_reset_begin();
+    write_reg(REG_RESET_CTRL, 32'h1);
+    wait_frames(1);
+    write_reg(REG_RESET_CTRL, '0);
+    first_status(0, "core soft reset in the fill of port 2");
+    wait_core_state("core soft reset in the fill of port 2");
+    core_reset_end();
+    expect_reg(REG_CTRL, 32'hffffffff, '0, "core soft reset: CTRL");
+    expect_reg(REG_REMAP, 32'h773, '0, "core soft reset: REMAP");
+
+    // the rotation starts again from port 0
+    write_reg(REG_CTRL, CTRL_RUN);
+    wait_status(0, 1'b1, 40, "core soft reset: acquisition");
+    wait_flowing(3'b111, 2, fill_frames(), "core soft reset: restart");
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    expect_port(0, "rotation after the core soft reset");
+    wait_remap_state(ROTATION_COMPARE, TAPS + 6, "compare of port 0 after the core soft reset");
+    wait_move(0, 2, "decision on port 0 after the core soft reset");
+
+    // rst_n alone in the fill of port 1
+    core_reset_begin();
+    @(posedge apb_pclk);
+    #5;
+    rst_n = 1'b0;
+    wait_frames(2);
+    @(posedge apb_pclk);
+    #5;
+    rst_n = 1'b1;
+    first_status(0, "rst_n in the fill of port 1");
+    wait_core_state("rst_n in the fill of port 1");
+    core_reset_end();
+    expect_reg(REG_CTRL, 32'hffffffff, '0, "rst_n: CTRL");
+    wait_frames(2);
+    expect_port(0, "rst_n, two frames on");
+  endtask
+
   // Each run has a process of its own, because Verilator inlines every task call and a
   // single sequence grows too large to compile in reasonable time.
   bit run_ready = 1'b0;
@@ -1922,16 +2575,32 @@
     #0.01;
     $display("test %s, seed %0d, core clock %0.4f ns, TAPS %0d, rx phases %0.3f %0.3f %0.3f ns",
              test_name, seed, period_ns, TAPS, rx_phase_ns[0], rx_phase_ns[1], rx_phase_ns[2]);
-    if (!(test_name inside {"workload", "remap", "link_reset", "core_reset", "apb_reset", "link_stop", "wander_drop", "coef_errors", "dead_link", "damaged_frame", "reset_in_flight", "registers"})) begin
+    if (!(test_name inside {"workload", "remap", "link_reset", "core_reset", "apb_reset", "link_stop", "wander_drop", "coef_errors", "dead_link", "damaged_frame", "reset_in_flight", "registers", "rotation", "rotation_stop", "rotation_reset"})) begin
       fail($sformatf("no run named %s", test_name));
       finish_run();
     end
+    if (!(then_name inside {"", "rotation", "rotation_stop", "rotation_reset"})) begin
+      fail($sformatf("no run named %s to follow %s", then_name, test_name));
+      finish_run();
+    end
     run_ready = 1'b1;
   end
 
+  // A rotation test can follow another run in the same simulation, because the sign-off takes twelve runs
+  // at most. It starts from a full reset, which the stream monitor treats as a core reset.
+  event then_start;
+
   task automatic end_run();
+    model_flush();
     $display("%s done at %0.1f ns, %0d frames compared wrong", test_name, $realtime, bad_frames);
-    finish_run();
+    if (then_name != "") begin
+      test_name = then_name;
+      then_name = "";
+      core_reset_begin();
+      -> then_start;
+    end else begin
+      finish_run();
+    end
   endtask
 
   initial begin
@@ -2029,6 +2698,33 @@
       end_run();
     end
   end
+
+  initial begin
+    wait (run_ready);
+    if (test_name != "rotation") @(then_start);
+    if (test_name == "rotation") begin
+      run_rotation();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (run_ready);
+    if (test_name != "rotation_stop") @(then_start);
+    if (test_name == "rotation_stop") begin
+      run_rotation_stop();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (run_ready);
+    if (test_name != "rotation_reset") @(then_start);
+    if (test_name == "rotation_reset") begin
+      run_rotation_reset();
+      end_run();
+    end
+  end
 
   // watchdog
   initial begin
--- a/tb/rotation_port_tb.sv
+++ b/tb/rotation_port_tb.sv
@@ -0,0 +1,356 @@
+`timescale 1ns/1ps
+
+module rotation_port_tb;
+
+  localparam real PERIOD_NS = 7.2727;
+  localparam real SAMPLE_NS = 2.0 * PERIOD_NS;
+  localparam real APB_PERIOD_NS = 40.0;
+  localparam int FRAME_CYCLES = 64;
+  localparam real FRAME_NS = FRAME_CYCLES * PERIOD_NS;
+  localparam int PORTS = 3;
+  localparam int WORDS = 64;
+  localparam int BINS = 32;
+
+  localparam logic [11:0] REG_CORE_STATE = 12'h008;
+  localparam logic [11:0] REG_CTRL = 12'h100;
+  localparam logic [11:0] REG_STATUS = 12'h104;
+  localparam logic [11:0] REG_COEF_ADDR = 12'h10C;
+  localparam logic [11:0] REG_COEF_DATA0 = 12'h110;
+  localparam logic [11:0] REG_COEF_DATA1 = 12'h114;
+
+  localparam logic [31:0] CTRL_RUN = 32'h1;
+  localparam logic [31:0] CTRL_ROTATE = 32'h2;
+  localparam logic [31:0] CTRL_HOLD = 32'h4;
+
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
+  // core clock, edge k at k periods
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
+  // APB clock, whose next rising edge can be moved later while the bus is idle
+  real apb_rise_ns = 0.0;
+
+  initial begin
+    apb_pclk = 1'b0;
+    #21.3;
+    forever begin
+      apb_pclk = 1'b1;
+      #(APB_PERIOD_NS / 2.0);
+      apb_pclk = 1'b0;
+      #(APB_PERIOD_NS / 2.0);
+      if (apb_rise_ns > $realtime) #(apb_rise_ns - $realtime);
+    end
+  end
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
+  // inside view, sampled in the middle of each core cycle
+  logic [1:0] port_at [256];
+  longint     moved_at = -1;
+  longint     compare_at = -1;
+  longint     access_at = -1;
+  longint     frame_at = -1;
+  logic [1:0] last_port = 2'd0;
+  logic [2:0] last_state = 3'd0;
+
+  always @(negedge core_clk) begin
+    port_at[cycle % 256] = dut.u_remap_sequencer.rotation_port;
+    if (dut.u_remap_sequencer.rotation_port !== last_port) moved_at = cycle;
+    if (dut.u_remap_sequencer.state === ROTATION_COMPARE && last_state !== ROTATION_COMPARE) compare_at = cycle;
+    if (dut.u_core_registers.access && !dut.u_core_registers.bus_write && dut.u_core_registers.bus_address == 6'd1)
+      access_at = cycle;
+    if (chan_valid[0] === 1'b1 && chan_frame[0] === 1'b1) frame_at = cycle;
+    last_port = dut.u_remap_sequencer.rotation_port;
+    last_state = dut.u_remap_sequencer.state;
+  end
+
+  // apb master
+  longint request_edge;
+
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
+      if (waits == 0) request_edge = cycle + 1;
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
+  function automatic logic [47:0] coefficient_word(input logic [5:0] address);
+    logic [47:0] word;
+    for (int j = 0; j < 4; j++) word[12*j +: 12] = 12'(4 * address + j + 1);
+    return word;
+  endfunction
+
+  // The access cycle is the core cycle in which the synchronized request is first seen. The APB clock is
+  // moved so that the request's edge falls in the middle of the core cycle that puts the access on the
+  // target, given the delay measured on the first read.
+  int  access_delay = -1;
+
+  task automatic read_status_at(input longint target, output logic [31:0] data, output longint access);
+    real request_ns;
+    request_ns = (real'(target - access_delay - 1) + 0.5) * PERIOD_NS;
+    apb_rise_ns = request_ns - 2.0 * APB_PERIOD_NS;
+    read_reg(REG_STATUS, data);
+    access = access_at;
+    if (access != target) fail($sformatf("STATUS read meant for core cycle %0d has its access in %0d", target, access));
+  endtask
+
+  // a read whose access cycle is the decision cycle, or the cycle after it
+  task automatic read_at_decision(input int offset, input int later, input bit moves, input string what);
+    logic [31:0] data;
+    longint      access;
+    longint      decision;
+    logic [1:0]  previous;
+    wait (compare_at > moved_at && dut.u_remap_sequencer.state === ROTATION_COMPARE);
+    decision = compare_at + (later + 1) * FRAME_CYCLES - 1;
+    previous = port_at[compare_at % 256];
+    read_status_at(decision + offset, data, access);
+    if (access - request_edge != access_delay)
+      fail($sformatf("%s: the access came %0d core edges after the request's edge, the first read %0d", what,
+                     access - request_edge + 1, access_delay + 1));
+    repeat (4) @(posedge core_clk);
+    if (moves && moved_at != decision + 1)
+      fail($sformatf("%s: the port moved at edge %0d, the decision cycle was %0d", what, moved_at, decision));
+    if (!moves && moved_at > compare_at)
+      fail($sformatf("%s: the held port moved at edge %0d", what, moved_at));
+    if (data[14:13] !== port_at[access % 256])
+      fail($sformatf("%s: STATUS %h, the port in the access cycle was %0d", what, data, port_at[access % 256]));
+    if (data[14:13] !== (offset >= 1 && moves ? (previous == 2'd2 ? 2'd0 : previous + 2'd1) : previous))
+      fail($sformatf("%s: STATUS %h with its access %0d cycles after the decision cycle, the port was %0d before",
+                     what, data, offset, previous));
+    $display("%s: access %s, STATUS bits 14:13 read %0d, port %0d before the decision", what,
+             offset == 0 ? "in the decision cycle" : "in the cycle after the decision", data[14:13], previous);
+  endtask
+
+  initial begin
+    logic [31:0] data;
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
+    // access delay from the request's edge
+    read_reg(REG_STATUS, data);
+    access_delay = int'(access_at - request_edge);
+    $display("access cycle: core edge %0d after the request's APB edge", access_delay + 1);
+    if (access_delay < 0 || access_delay > 2) fail($sformatf("access %0d core edges after the request", access_delay + 1));
+
+    // moves 0 to 1, 1 to 2, 2 to 0 and 0 to 1, read in the decision cycle and in the cycle after
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE);
+    read_at_decision(0, 0, 1'b1, "move from port 0");
+    read_at_decision(1, 0, 1'b1, "move from port 1");
+    read_at_decision(0, 0, 1'b1, "move from port 2");
+    read_at_decision(1, 0, 1'b1, "move from port 0 again");
+
+    // the port moves two edges before the port registers show bin 0
+    if (frame_at - moved_at != 2)
+      fail($sformatf("the port moved at edge %0d, stream 0's frame began at edge %0d", moved_at, frame_at));
+
+    // held on port 1, the decisions keep the port
+    write_reg(REG_CTRL, CTRL_RUN | CTRL_ROTATE | CTRL_HOLD);
+    read_at_decision(0, 0, 1'b0, "held on port 1");
+    read_at_decision(1, 2, 1'b0, "held on port 1, a later decision");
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
+    #200000;
+    fail("watchdog: the run did not end within 200 us");
+    $display("BENCH FAIL");
+    $error("watchdog");
+    $finish;
+  end
+
+endmodule
