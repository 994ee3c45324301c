--- a/rtl/apb_slave.sv
+++ b/rtl/apb_slave.sv
@@ -24,8 +24,8 @@
   input  logic        core_ready
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h43484E01;
-  localparam logic [5:0] CORE_REGISTERS = 6'd12;
+  localparam logic [31:0] BLOCK_ID = 32'h43484E02;
+  localparam logic [5:0] CORE_REGISTERS = 6'd13;
 
   logic        core_reset_n;
   logic        crossing_rst_n;
--- a/rtl/channelizer.sv
+++ b/rtl/channelizer.sv
@@ -128,11 +128,13 @@
   logic             remap_failed;
   logic             remap_done;
   logic             mismatch_event;
+  logic             frame_event;
   logic [1:0]       mismatch_port;
 
   // register file
   logic        ctrl_run;
   logic        ctrl_rotate;
+  logic        ctrl_hold;
   logic        remap_start;
   logic        remap_force;
   logic [1:0]  remap_port;
@@ -454,6 +456,7 @@
     .capture_i(capture_i),
     .capture_q(capture_q),
     .rotate(ctrl_rotate),
+    .hold(ctrl_hold),
     .remap_start(remap_start),
     .remap_force(remap_force),
     .remap_port(remap_port),
@@ -466,6 +469,7 @@
     .failed(remap_failed),
     .done(remap_done),
     .mismatch_event(mismatch_event),
+    .frame_event(frame_event),
     .mismatch_port(mismatch_port)
   );
 
@@ -511,6 +515,7 @@
     .core_ready(core_ready),
     .ctrl_run(ctrl_run),
     .ctrl_rotate(ctrl_rotate),
+    .ctrl_hold(ctrl_hold),
     .running(running),
     .acquired(acquired),
     .admitted(admitted),
@@ -533,7 +538,8 @@
     .remap_failed(remap_failed),
     .remap_done(remap_done),
     .mismatch_event(mismatch_event),
-    .mismatch_port(mismatch_port)
+    .mismatch_port(mismatch_port),
+    .frame_event(frame_event)
   );
 
 endmodule
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -13,6 +13,7 @@
   output logic            core_ready,
   output logic            ctrl_run,
   output logic            ctrl_rotate,
+  output logic            ctrl_hold,
   input  logic            running,
   input  logic            acquired,
   input  logic [2:0]      admitted,
@@ -35,7 +36,8 @@
   input  logic            remap_failed,
   input  logic            remap_done,
   input  logic            mismatch_event,
-  input  logic [1:0]      mismatch_port
+  input  logic [1:0]      mismatch_port,
+  input  logic            frame_event
 );
 
   localparam logic [5:0] CTRL = 6'd0;
@@ -50,6 +52,7 @@
   localparam logic [5:0] ECC_DOUBLE = 6'd9;
   localparam logic [5:0] ALIGN_LOST = 6'd10;
   localparam logic [5:0] SHADOW_MISMATCH = 6'd11;
+  localparam logic [5:0] SHADOW_FRAMES = 6'd12;
 
   logic        crossing_rst_n;
   logic        request;
@@ -70,6 +73,8 @@
   logic [2:0][7:0] drop_count;
   logic [15:0] mismatch_count;
   logic [1:0]  mismatch_last_port;
+  logic [31:0] shadow_frames;
+  logic        frames_full;
 
   // crossing, reset from either side
   reset_sync u_crossing_reset_sync (
@@ -121,7 +126,7 @@
       refuse = ctrl_run || running;
     end else if (bus_write && bus_address == REMAP) begin
       refuse = remap_start_bit ? remap_busy || bus_write_data[1:0] == 2'd3 : remap_force_bit && !remap_busy;
-    end else if (bus_address > SHADOW_MISMATCH) begin
+    end else if (bus_address > SHADOW_FRAMES) begin
       refuse = 1'b1;
     end
   end
@@ -129,7 +134,7 @@
   // read
   always_comb begin
     case (bus_address)
-      CTRL: read_value = {30'd0, ctrl_rotate, ctrl_run};
+      CTRL: read_value = {29'd0, ctrl_hold, ctrl_rotate, ctrl_run};
       STATUS: read_value = {19'd0, running, stream_lane[2], stream_lane[1], stream_lane[0], spare_lane, admitted, acquired};
       REMAP: read_value = {21'd0, remap_done, remap_failed, remap_busy, 1'b0, remap_state, 2'd0, remap_current_port};
       COEF_ADDR: read_value = {26'd0, load_address};
@@ -141,6 +146,7 @@
       ECC_DOUBLE: read_value = {double_any, 9'd0, double_address, double_count};
       ALIGN_LOST: read_value = {8'd0, drop_count[2], drop_count[1], drop_count[0]};
       SHADOW_MISMATCH: read_value = {14'd0, mismatch_last_port, mismatch_count};
+      SHADOW_FRAMES: read_value = shadow_frames;
       default: read_value = 32'd0;
     endcase
   end
@@ -150,6 +156,7 @@
     if (!rst_n) begin
       ctrl_run <= 1'b0;
       ctrl_rotate <= 1'b0;
+      ctrl_hold <= 1'b0;
       load_valid <= 1'b0;
       load_address <= 6'd0;
       coef_data0 <= 32'd0;
@@ -174,6 +181,7 @@
           CTRL: begin
             ctrl_run <= bus_write_data[0];
             ctrl_rotate <= bus_write_data[1];
+            ctrl_hold <= bus_write_data[2];
           end
           REMAP: begin
             remap_start <= remap_start_bit;
@@ -199,6 +207,9 @@
   assign inject_mask = {inject1, inject0};
 
   // saturating event counters
+  // The mismatch count stops with the frame count, so that the pair is read as a rate over the same frames.
+  assign frames_full = shadow_frames == 32'hFFFFFFFF;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       single_count <= 16'd0;
@@ -208,6 +219,7 @@
       drop_count <= '0;
       mismatch_count <= 16'd0;
       mismatch_last_port <= 2'd0;
+      shadow_frames <= 32'd0;
     end else begin
       if (write && bus_address == ECC_SINGLE) begin
         single_count <= 16'd0;
@@ -238,12 +250,18 @@
       if (write && bus_address == SHADOW_MISMATCH) begin
         mismatch_count <= 16'd0;
         mismatch_last_port <= 2'd0;
-      end else if (mismatch_event) begin
+      end else if (mismatch_event && !frames_full) begin
         if (mismatch_count != 16'hFFFF) begin
           mismatch_count <= mismatch_count + 16'd1;
         end
         mismatch_last_port <= mismatch_port;
       end
+
+      if (write && bus_address == SHADOW_FRAMES) begin
+        shadow_frames <= 32'd0;
+      end else if (frame_event && !frames_full) begin
+        shadow_frames <= shadow_frames + 32'd1;
+      end
     end
   end
 
--- a/rtl/remap_sequencer.sv
+++ b/rtl/remap_sequencer.sv
@@ -8,6 +8,7 @@
   input  logic [3:0][15:0] capture_i,
   input  logic [3:0][15:0] capture_q,
   input  logic             rotate,
+  input  logic             hold,
   input  logic             remap_start,
   input  logic             remap_force,
   input  logic [1:0]       remap_port,
@@ -20,6 +21,7 @@
   output logic             failed,
   output logic             done,
   output logic             mismatch_event,
+  output logic             frame_event,
   output logic [1:0]       mismatch_port
 );
 
@@ -41,8 +43,10 @@
   logic [33:0] spare_sample;
   logic        slot_equal;
   logic        slot_agree;
+  logic        slot_active;
   logic        frame_equal;
   logic        frame_agree;
+  logic        frame_active;
   logic [1:0]  shadowed_port;
   logic [1:0]  live_lane;
   logic [4:0]  fill_count;
@@ -78,15 +82,18 @@
 
   assign slot_equal = live_sample == spare_sample;
   assign slot_agree = slot_equal && live_sample[33] && spare_sample[33];
+  assign slot_active = live_sample[33] || spare_sample[33];
 
   // frame results hold from the last slot to the next frame's first
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_equal <= 1'b0;
       frame_agree <= 1'b0;
+      frame_active <= 1'b0;
     end else if (compare_strobe) begin
       frame_equal <= slot_equal && (compare_first || frame_equal);
       frame_agree <= slot_agree && (compare_first || frame_agree);
+      frame_active <= slot_active || (!compare_first && frame_active);
     end
   end
 
@@ -110,8 +117,10 @@
       done <= 1'b0;
       mismatch_event <= 1'b0;
       mismatch_port <= 2'd0;
+      frame_event <= 1'b0;
     end else begin
       mismatch_event <= 1'b0;
+      frame_event <= 1'b0;
 
       if (remap_start) begin
         state <= REMAP_FILL;
@@ -157,10 +166,15 @@
                 mismatch_event <= 1'b1;
                 mismatch_port <= rotation_port;
               end
-              state <= ROTATION_FILL;
-              rotation_port <= next_rotation_port;
-              lane_port[spare_lane] <= next_rotation_port;
+              frame_event <= frame_active;
               fill_count <= 5'd0;
+
+              // a held rotation compares its port again in the next frame
+              if (!hold) begin
+                state <= ROTATION_FILL;
+                rotation_port <= next_rotation_port;
+                lane_port[spare_lane] <= next_rotation_port;
+              end
             end
           end
 
