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
