--- a/rtl/apb_slave.sv
+++ b/rtl/apb_slave.sv
@@ -26,7 +26,7 @@
 
   // The low byte of ID is the revision code, which a metal-only change can move bit by bit.
   localparam logic [23:0] BLOCK_ID = 24'h43484E;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
   localparam logic [5:0] CORE_REGISTERS = 6'd13;
 
   logic        core_reset_n;
--- a/rtl/channelizer.sv
+++ b/rtl/channelizer.sv
@@ -130,6 +130,7 @@
   logic             mismatch_event;
   logic             frame_event;
   logic [1:0]       mismatch_port;
+  logic [1:0]       rotation_port;
 
   // register file
   logic        ctrl_run;
@@ -470,7 +471,8 @@
     .done(remap_done),
     .mismatch_event(mismatch_event),
     .frame_event(frame_event),
-    .mismatch_port(mismatch_port)
+    .mismatch_port(mismatch_port),
+    .rotation_port(rotation_port)
   );
 
   // register file
@@ -539,7 +541,8 @@
     .remap_done(remap_done),
     .mismatch_event(mismatch_event),
     .mismatch_port(mismatch_port),
-    .frame_event(frame_event)
+    .frame_event(frame_event),
+    .rotation_port(rotation_port)
   );
 
 endmodule
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -37,7 +37,8 @@
   input  logic            remap_done,
   input  logic            mismatch_event,
   input  logic [1:0]      mismatch_port,
-  input  logic            frame_event
+  input  logic            frame_event,
+  input  logic [1:0]      rotation_port
 );
 
   localparam logic [5:0] CTRL = 6'd0;
@@ -135,7 +136,7 @@
   always_comb begin
     case (bus_address)
       CTRL: read_value = {29'd0, ctrl_hold, ctrl_rotate, ctrl_run};
-      STATUS: read_value = {19'd0, running, stream_lane[2], stream_lane[1], stream_lane[0], spare_lane, admitted, acquired};
+      STATUS: read_value = {17'd0, rotation_port, running, stream_lane[2], stream_lane[1], stream_lane[0], spare_lane, admitted, acquired};
       REMAP: read_value = {21'd0, remap_done, remap_failed, remap_busy, 1'b0, remap_state, 2'd0, remap_current_port};
       COEF_ADDR: read_value = {26'd0, load_address};
       COEF_DATA0: read_value = coef_data0;
--- a/rtl/remap_sequencer.sv
+++ b/rtl/remap_sequencer.sv
@@ -22,7 +22,8 @@
   output logic             done,
   output logic             mismatch_event,
   output logic             frame_event,
-  output logic [1:0]       mismatch_port
+  output logic [1:0]       mismatch_port,
+  output logic [1:0]       rotation_port
 );
 
   localparam logic [2:0] IDLE = 3'd0;
@@ -51,7 +52,6 @@
   logic [1:0]  live_lane;
   logic [4:0]  fill_count;
   logic [4:0]  compare_count;
-  logic [1:0]  rotation_port;
   logic [1:0]  next_rotation_port;
   logic        force_pending;
   logic        fill_ends;
