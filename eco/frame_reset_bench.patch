diff --git a/model/mcf_model.sv b/model/mcf_model.sv
index d6ac499..cc850f7 100644
--- a/model/mcf_model.sv
+++ b/model/mcf_model.sv
@@ -54,8 +54,8 @@ package mcf_model;
   // Constants
   // ----------------------------------------------------------------------------
 
-  localparam logic [15:0] RESET_FRAME_WIDTH  = 16'd120;
-  localparam logic [15:0] RESET_FRAME_HEIGHT = 16'd68;
+  localparam logic [15:0] RESET_FRAME_WIDTH  = 16'd240;
+  localparam logic [15:0] RESET_FRAME_HEIGHT = 16'd135;
 
   // Extent of the reference pictures that the cache model holds
   localparam int PICTURE_WIDTH  = 1920;
@@ -567,10 +567,10 @@ package mcf_model;
 
       // Raster advance and its wraps
       registers = registers_reset();
-      registers = registers_write(registers, 8'h00, {16'd67, 16'd118});
+      registers = registers_write(registers, 8'h00, {16'd134, 16'd238});
       registers = registers_advance(registers);
-      failures += check_value("advance x", registers.position_x, 119);
-      failures += check_value("advance y", registers.position_y, 67);
+      failures += check_value("advance x", registers.position_x, 239);
+      failures += check_value("advance y", registers.position_y, 134);
       registers = registers_advance(registers);
       failures += check_value("frame wrap x", registers.position_x, 0);
       failures += check_value("frame wrap y", registers.position_y, 0);
diff --git a/tb/mcf_tb.sv b/tb/mcf_tb.sv
index 7149b3e..ea7edf3 100644
--- a/tb/mcf_tb.sv
+++ b/tb/mcf_tb.sv
@@ -924,9 +924,15 @@ module mcf_tb;
     source.push_position(0, 0);
     source.push_block(KIND_MOTION);
     source.push_block(KIND_EXTREME);
-    source.push_position(119, 67);
+    source.push_position(239, 134);
     source.push_block(KIND_MOTION);
     source.push_block(KIND_NOISE);
+
+    // Row end of the reset frame
+    source.push_position(238, 40);
+    source.push_block(KIND_MOTION);
+    source.push_block(KIND_PAN);
+    source.push_block(KIND_MOTION);
     wait_idle();
 
     if (empty_seen < 6)
@@ -1205,6 +1211,7 @@ module mcf_tb;
     real phase;
     int  functional_edges;
     int  test_edges;
+    int  started;
 
     hint_idle_percent     = 10;
     request_stall_percent = 10;
@@ -1266,6 +1273,25 @@ module mcf_tb;
     source.push_block(KIND_MOTION);
     source.push_block(KIND_MOTION);
     wait_idle();
+
+    // A FRAME write, then a reset in the fourth block after it. W - 1 and
+    // H - 1 differ from their reset values in every bit, so a frame bit that
+    // keeps its written value through the reset moves a wrap.
+    source.push_write(8'h01, {16'hFF7A, 16'hFF11});
+    for (int n = 0; n < 4; n++)
+      source.push_block(KIND_MOTION);
+    source.push_position(239, 134);
+    source.push_block(KIND_MOTION);
+    source.push_block(KIND_MOTION);
+    started = blocks_started;
+    while (blocks_started < started + 4)
+      @(posedge clk);
+    reset_in_transfer(STREAM_HINT, 20, 8);
+
+    // The POSITION write is on offer in the first cycle after release
+    if (hint_tvalid !== 1'b1 || hint_tuser !== 1'b1 || hint_tdata[7:0] !== 8'h00)
+      fail("POSITION write not on offer at release");
+    wait_idle();
   endtask
 
   task automatic test_mixed();
diff --git a/tests/unit/mcf_hint_in_tb.sv b/tests/unit/mcf_hint_in_tb.sv
index 7f6f3e5..3712f6f 100644
--- a/tests/unit/mcf_hint_in_tb.sv
+++ b/tests/unit/mcf_hint_in_tb.sv
@@ -150,8 +150,8 @@ module mcf_hint_in_tb;
   task automatic model_reset();
     position_x      = '0;
     position_y      = '0;
-    frame_width     = 16'd120;
-    frame_height    = 16'd68;
+    frame_width     = 16'd240;
+    frame_height    = 16'd135;
     reference       = '0;
     sequence_number = '0;
     beat_count      = 0;
