diff --git a/rtl/mcf_pkg.sv b/rtl/mcf_pkg.sv
index 3bf36c6..d6db315 100644
--- a/rtl/mcf_pkg.sv
+++ b/rtl/mcf_pkg.sv
@@ -42,8 +42,8 @@ package mcf_pkg;
   localparam logic [7:0] CFG_FRAME     = 8'h01;
   localparam logic [7:0] CFG_REFERENCE = 8'h02;
 
-  localparam logic [15:0] FRAME_WIDTH_RESET  = 16'd120;
-  localparam logic [15:0] FRAME_HEIGHT_RESET = 16'd68;
+  localparam logic [15:0] FRAME_WIDTH_RESET  = 16'd240;
+  localparam logic [15:0] FRAME_HEIGHT_RESET = 16'd135;
 
   // ----------------------------------------------------------------------------
   // Status bits of a result
